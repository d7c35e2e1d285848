# ==============================================================================
# 10_detail_route.tcl    Detailed routing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 9_antennas {slow fast}
set ::clock_tree_built 1
read_constraints constraints/fse_lane.func.sdc
set_wire_values
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------

# A run that does not converge ends at the iteration or the time limit, and
# the stage then stops on the markers left.
lassign [split $routing_layers -] bottom top
set drc_report $build_dir/reports/10_route_drc.rpt
set route_options [list -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route_iterations -droute_time_limit $route_time_limit \
    -output_drc $drc_report -verbose 1]
file mkdir $build_dir/reports
file delete -force $drc_report
detailed_route {*}$route_options

# Antennas that the detailed routes break get diodes, and their nets are
# routed again.
set violations [check_antennas]
if {$violations} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    detailed_placement
    global_connect
    detailed_route {*}$route_options
}

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

set violations [check_antennas -report_file $build_dir/reports/10_antennas.txt]
puts "Antenna check: $violations nets break the rule on the routed wires"
set markers [count_markers $drc_report]
puts "Router check: $markers markers left"
check_placement -verbose
check_macros
check_supplies
report_design_area

save_stage 10_detail_route
if {$markers || $violations} {
    error "stage stopped: the router left $markers markers and $violations antenna faults ($drc_report)"
}
