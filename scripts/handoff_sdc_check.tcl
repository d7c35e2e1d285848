# ==============================================================================
# handoff_sdc_check.tcl    Port path slacks of a hand-off set
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach library $::env(CHECK_LIBERTY) { read_liberty $library }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_sdc $::env(CHECK_SDC)

# The sign-off reads the SPEF after the constraints and times with on-chip
# variation, recovery, removal and clock gating checks on.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(CHECK_SPEF)

# ------------------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------------------

set out [open $::env(CHECK_OUT) w]
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
        set pin [$end pin]
        set start [get_property $end startpoint]
        set port_end [$pin is_top_level_port]
        if {!$port_end && ![$start is_top_level_port]} continue
        set slack [format %.6f [expr {[$end slack] * 1e9}]]
        puts $out [join [list $side [$end check_role] $port_end $slack [get_full_name $pin] [get_full_name $start]] \t]
    }
}
close $out
