# ==============================================================================
# boundary_timing.tcl    Lane boundary paths, on the lane's view or flat
# ==============================================================================

# One session times the functional mode at one corner, with the lanes
# either as their timing view (view) or linked flat with their parasitics
# (flat). The view session picks the boundary paths and writes them to
# paths.txt; the flat session times the same paths from that file.

set view   $::env(BOUNDARY_VIEW)
set corner $::env(BOUNDARY_CORNER)
set out    $::env(BOUNDARY_OUT)
set count  $::env(BOUNDARY_COUNT)
set lanes  {u_lane0 u_lane1 u_lane2 u_lane3}
suppress_msg 1010
file mkdir $out

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {$view eq "flat"} {
    source [file join [file dirname [info script]] flat_design.tcl]
} else {
    proc figure {name value} {
        puts [format "figure %s %.4f" $name $value]
    }

    set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    set kit_lib      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    set suffixes [dict create \
        slow {_slow_1p08V_125C _slow_1p08V_125C} \
        fast {_fast_1p32V_m40C _fast_1p32V_m55C}]
    lassign [dict get $suffixes $corner] cell_suffix sram_suffix
    read_liberty $platform_lib/sg13g2_stdcell$cell_suffix.lib
    read_liberty $platform_lib/RM_IHPSG13_1P_256x64_c2_bm_bist$sram_suffix.lib
    read_liberty $kit_lib/RM_IHPSG13_1P_256x32_c2_bm_bist$sram_suffix.lib
    read_liberty $::env(BOUNDARY_LANE_LIB)

    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design fse_top
    foreach lane $lanes {
        if {[get_property [get_cells $lane] is_hierarchical]} {
            error "$lane is not a leaf of the lane's timing view"
        }
    }
    read_spef $::env(FLAT_TOP_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# As in the flat timing: port budgets refer to the built tree, and the
# parasitics are read again once the constraints have asked for arrivals.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
if {$view eq "flat"} {
    read_parasitics
} else {
    read_spef $::env(FLAT_TOP_SPEF)
}

# ------------------------------------------------------------------------------
# Boundary paths on the view
# ------------------------------------------------------------------------------

# A boundary path runs from a top register into a lane, or from a lane to a
# top register, on clk. The lanes' reset inputs are left out: they are
# bounded by a maximum delay at the top and timed as recovery into the
# lane's reset synchronizer flat. Paths from or to the top's ports belong to
# the port budgets.
proc lane_pin {pin} {
    regexp {^u_lane\d/} [get_full_name $pin]
}

proc path_line {check path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set boundary {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[lane_pin $pin]} {
            lappend boundary [get_full_name $pin]
        }
    }
    set from [get_full_name [$start instance]]
    set to [get_full_name $end]
    if {[lane_pin $start]} {
        set from -
    }
    if {[lane_pin $end]} {
        set to -
    }
    format "%s %.4f %s %s %s" $check [get_property $path slack] $from $to [join $boundary ,]
}

if {$view eq "view"} {
    set inputs [get_pins -of_objects [get_cells $lanes] -filter "direction == input && name != rst_n && name != clk"]
    set lines {}
    foreach {check delay} {setup max hold min} {
        set found {}
        foreach side [list [list -to $inputs] [list -from [get_cells $lanes]]] {
            foreach path [find_timing_paths -path_delay $delay {*}$side -group_path_count 5000 -endpoint_path_count 1] {
                set start_clock [get_property $path startpoint_clock]
                set end_clock [get_property $path endpoint_clock]
                if {$start_clock eq "" || $end_clock eq ""} continue
                if {[get_name $start_clock] ne "clk" || [get_name $end_clock] ne "clk"} continue
                set start [get_property $path startpoint]
                set end [get_property $path endpoint]
                if {[$start is_top_level_port] || [$end is_top_level_port]} continue
                lappend found [list [get_property $path slack] [path_line $check $path]]
            }
        }
        set ranked [lsort -unique -index 1 $found]
        foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
            lappend lines [lindex $entry 1]
        }
        figure ${check}_boundary_paths [llength $found]
    }
    set file [open $out/paths.txt w]
    puts $file [join $lines \n]
    close $file
}

# ------------------------------------------------------------------------------
# The same paths, timed here
# ------------------------------------------------------------------------------

# Each path is timed again from its top register or through the lane's
# output, through the lane pins it crossed, to its top register or into the
# lane, and its worst slack is taken.
set file [open $::env(BOUNDARY_PATHS)]
set wanted [split [string trim [read $file]] \n]
close $file

set report $out/paths.rpt
file delete $report
foreach line $wanted {
    lassign $line check slack from to boundary
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set options {}
    if {$from ne "-"} {
        lappend options -from [get_cells $from]
    }
    foreach pin [split $boundary ,] {
        lappend options -through [get_pins $pin]
    }
    if {$to ne "-"} {
        lappend options -to [get_pins $to]
    }
    set paths [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "timed $check - - - $from $to $boundary"
        continue
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0]
    lassign $worst slack path
    puts [format "timed %s %.4f %s %s %s %s %s" $check $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $from $to $boundary]
    report_checks -path_delay $delay {*}$options -format full_clock_expanded \
        -fields {capacitance slew input_pin} -digits 4 >> $report
}

puts "boundary timing finished"
