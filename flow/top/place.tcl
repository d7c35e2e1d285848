# =============================================================================
# place.tcl : placement with electrical and setup repair
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
load_stage $build_dir/5_scan_stitch.odb
apply_routing_settings
file mkdir $build_dir/reports

# -------------------------------------------------------------------- chains in place
# The stitched chains change the nets, so the placement settles once more.
global_placement -incremental -density $place_density -routability_driven
detailed_placement

# -------------------------------------------------------------------- repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect

# -------------------------------------------------------------------- checks
check_placement -verbose
check_macros
check_supplies
stop_unless_constrained

# -------------------------------------------------------------------- reports
estimate_parasitics -placement
set report $build_dir/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay max -group_path_count 50 -format end >> $report
report_worst_slack -max
report_tns
report_wns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_electrical.rpt

save_stage 6_place
write_def $build_dir/place.def
