# ==============================================================================
# fill_timing.tcl    Top timing on lane views or flat, one run
# ==============================================================================

# One session times one mode at one corner from one set of parasitics,
# with the lanes either as their timing view (view) or linked flat (flat).
# Results are printed as 'figure' and 'list' lines for fill_timing.py,
# and the worst paths go to setup.rpt and hold.rpt.

set view   $::env(FILL_VIEW)
set mode   $::env(FILL_MODE)
set corner $::env(FILL_CORNER)
set out    $::env(FILL_OUT)
set lanes  {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $out

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {$view eq "flat"} {
    source [file join [file dirname [info script]] flat_design.tcl]
} elseif {$view eq "view"} {
    proc figure {name value} {
        puts [format "figure %s %.4f" $name $value]
    }
    proc listing {name items} {
        puts "list $name [llength $items] [join [lrange $items 0 9] { }]"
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
    read_liberty $::env(FILL_LANE_LIB)

    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design fse_top
    foreach lane $lanes {
        if {[get_property [get_cells $lane] is_hierarchical]} {
            error "$lane is not a leaf of the lane's timing view"
        }
    }

    proc read_parasitics {} {
        read_spef $::env(FLAT_TOP_SPEF)
    }
    read_parasitics

    # A driver is counted when its net has a load, as in the flat sessions.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set missing {}
    foreach line [split $annotation \n] {
        if {[regexp {^ (\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            set net [expr {$pin ne "" ? [$pin net] : [get_nets -quiet $name]}]
            if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                lappend missing $name
            }
        }
    }
    listing unannotated $missing
} else {
    error "unknown view $view"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# As in the flat timing: the port budgets refer to the built tree, and the
# parasitics are read again once the constraints have asked for arrivals.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# ------------------------------------------------------------------------------
# Slack and worst paths
# ------------------------------------------------------------------------------

figure setup_wns [sta::worst_slack -max]
figure setup_tns [sta::total_negative_slack -max]
figure hold_wns  [sta::worst_slack -min]
figure hold_tns  [sta::total_negative_slack -min]

foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {capacitance slew input_pin} -digits 4 > $out/$check.rpt
}

# ------------------------------------------------------------------------------
# Paths to named inputs
# ------------------------------------------------------------------------------

# An ECO names the inputs that its changed nets reach, one INSTANCE/PIN a line,
# and their worst paths are reported apart. A name that matches no pin fails.
if {[info exists ::env(FILL_THROUGH)] && $::env(FILL_THROUGH) ne "" && $view eq "flat"} {
    set file [open $::env(FILL_THROUGH)]
    set names [split [string trim [read $file]] \n]
    close $file
    set pins {}
    foreach name $names {
        set found [get_pins -quiet [string map {[ {\[} ] {\]}} $name]]
        if {[llength $found] != 1} {
            error "fill timing: $name matches [llength $found] pins"
        }
        lappend pins $found
    }
    # and the worst paths through the patch's own gates, where it names them
    set through {}
    if {[info exists ::env(FILL_THROUGH_PATCH)] && $::env(FILL_THROUGH_PATCH) ne ""} {
        set file [open $::env(FILL_THROUGH_PATCH)]
        foreach name [split [string trim [read $file]] \n] {
            set found [get_pins -quiet [string map {[ {\[} ] {\]}} $name]]
            if {[llength $found] != 1} {
                error "fill timing: $name matches [llength $found] pins"
            }
            lappend through $found
        }
        close $file
    }
    foreach {check delay} {setup max hold min} {
        if {[llength $through]} {
            report_checks -path_delay $delay -through $through -group_path_count 10 -endpoint_path_count 1 \
                -sort_by_slack -format full_clock_expanded -fields {capacitance slew input_pin} -digits 4 > $out/patch_$check.rpt
        }
        set worst Inf
        foreach pin $pins {
            set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
            if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
        }
        figure named_${check}_wns $worst
        report_checks -path_delay $delay -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 \
            -sort_by_slack -format full_clock_expanded -fields {capacitance slew input_pin} -digits 4 > $out/named_$check.rpt
    }
}

puts "fill timing finished"
