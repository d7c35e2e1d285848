# =============================================================================
# global_place.tcl : first global placement of the top's cells
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
load_stage $build_dir/3_power_grid.odb

# -------------------------------------------------------------------- routing
apply_routing_settings

# -------------------------------------------------------------------- placement
global_placement -density $place_density -routability_driven -timing_driven

# -------------------------------------------------------------------- checks
check_macros
check_supplies
stop_unless_constrained

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global_place
