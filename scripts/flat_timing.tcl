# ==============================================================================
# flat_timing.tcl    Flat timing of the top with its four lanes
# ==============================================================================

# One session times one mode at one corner. Results are printed as lines
# 'figure NAME VALUE' and 'list NAME COUNT ITEMS' for flat_timing.py.

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set out       $::env(FLAT_OUT)
set lanes     {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $out

source [file join [file dirname [info script]] flat_design.tcl]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port budgets refer to the mean register arrival of the built tree.
# The lanes' rst_n pins, which the top's constraints name as endpoints, are
# inner pins here: those paths run on into the lanes' reset synchronizers
# and are timed as recovery and removal there.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set sdc_messages [capture {read_sdc $::env(FLAT_SDC)}]
set sdc_faults [faults $sdc_messages]
figure sdc_warnings [llength $sdc_faults]
foreach line [lrange $sdc_faults 0 4] {
    puts "note: $line"
}

set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The constraints asked for arrivals before their loads were final, so the
# parasitics are read again.
read_parasitics

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

figure setup_wns [sta::worst_slack -max]
figure setup_tns [sta::total_negative_slack -max]
figure hold_wns  [sta::worst_slack -min]
figure hold_tns  [sta::total_negative_slack -min]

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {capacitance slew input_pin} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {capacitance slew input_pin} -digits 3 > $out/hold.rpt

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

# Sinks are the clock pins of every register on clk, at the top and in the
# lanes, and the SRAMs' clock pins. Insertion delay and skew use the late
# arrivals with the constraints' derates.
if {$mode eq "func"} {
    set sinks [all_registers -clock clk -clock_pins]
    foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
        foreach pin [get_pins -quiet -of_objects $sram -filter "name =~ A*CLK"] {
            if {[get_nets -quiet -of_objects $pin] ne ""} {
                lappend sinks $pin
            }
        }
    }

    set unclocked {}
    set arrivals {}
    foreach pin [lsort -unique $sinks] {
        set name [get_full_name $pin]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $late] || abs($late) > 1e6} {
            lappend unclocked $name
            continue
        }
        set group top
        if {[regexp {^(u_lane\d)/} $name -> lane]} {
            set group $lane
        }
        if {[string match "*/A_*CLK" $name]} {
            set group sram
        }
        dict lappend arrivals $group $late
        dict lappend arrivals all $late
    }
    listing unclocked_sinks $unclocked

    set channel [open $out/clock_arrivals.txt w]
    foreach group [concat top $lanes sram all] {
        if {![dict exists $arrivals $group]} {
            figure sinks_$group 0
            continue
        }
        set times [dict get $arrivals $group]
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        figure sinks_$group [llength $times]
        figure earliest_$group $earliest
        figure latest_$group $latest
        puts $channel [format "%-8s %6d sinks  %.3f to %.3f ns" $group [llength $times] $earliest $latest]
    }
    close $channel
}

puts "flat timing finished"
