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

proc figure {name value} {
    if {[string is integer -strict $value]} {
        puts "figure $name $value"
    } else {
        puts [format "figure %s %.4f" $name $value]
    }
}

proc listing {name items} {
    puts "list $name [llength $items] [join [lrange $items 0 9] { }]"
}

# the printed text of a script run in the caller's scope; an error still stops
proc capture {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message options]
    set text [sta::redirect_string_end]
    if {$failed} {
        puts -nonewline $text
        return -options $options $message
    }
    return $text
}

# the lines that a reader marked as a warning or an error
proc faults {text} {
    regexp -all -inline -line {^(?:Warning|Error).*$} $text
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The SRAMs have no -40 C view, so the fast corner takes their -55 C one.
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit_lib      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffixes [dict create \
    slow {_slow_1p08V_125C _slow_1p08V_125C} \
    fast {_fast_1p32V_m40C _fast_1p32V_m55C}]
lassign [dict get $suffixes $corner] cell_suffix sram_suffix

read_liberty $platform_lib/sg13g2_stdcell$cell_suffix.lib
read_liberty $platform_lib/RM_IHPSG13_1P_512x64_c2_bm_bist$sram_suffix.lib
read_liberty $platform_lib/RM_IHPSG13_1P_256x64_c2_bm_bist$sram_suffix.lib
read_liberty $kit_lib/RM_IHPSG13_1P_256x32_c2_bm_bist$sram_suffix.lib

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The top's netlist instantiates fse_lane, which the lane's netlist defines,
# so the link resolves every lane down to its cells.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design fse_top

foreach lane $lanes {
    if {[get_property [get_cells $lane] ref_name] ne "fse_lane"} {
        error "$lane is not linked to the lane's netlist"
    }
}
figure leaf_instances [sta::network_leaf_instance_count]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

proc read_parasitics {} {
    global lanes
    capture {
        read_spef $::env(FLAT_TOP_SPEF)
        foreach lane $lanes {
            read_spef -path $lane $::env(FLAT_LANE_SPEF)
        }
    }
}

set spef_faults [faults [read_parasitics]]
figure spef_warnings [llength $spef_faults]
foreach line [lrange $spef_faults 0 4] {
    puts "note: $line"
}

# A driver without a net, or whose net has no load, needs no parasitics
# (unread input ports, and the router's spare inverters).
proc loaded {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [$pin net]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net in {"" NULL}} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}
}

set annotation [capture {report_parasitic_annotation -report_unannotated}]
set missing {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
        continue
    }
    if {[regexp {^ (\S+)$} $line -> name] && ($section eq "partially unannotated" || [loaded $name])} {
        lappend missing $name
    }
}
listing unannotated $missing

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

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {capacitance slew input_pin} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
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
