# ==============================================================================
# 8_global_route.tcl    Global routing and repair on the routes
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 7_clock_tree {slow fast}
set ::clock_tree_built 1
read_constraints constraints/fse_lane.func.sdc
set_wire_values

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 8_global_route_before_repair

# ------------------------------------------------------------------------------
# Repair on the routes
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_hold
detailed_placement
global_route -end_incremental
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_constraints
check_macros
check_supplies

estimate_parasitics -global_routing
report_stage_timing 8_global_route
report_design_area

save_stage 8_global_route
