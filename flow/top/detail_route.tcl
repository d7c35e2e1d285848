# =============================================================================
# detail_route.tcl : detailed routes and antenna repair on them
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set ::clock_tree_built 1
load_stage $build_dir/8_global_route.odb
set_propagated_clock [all_clocks]
apply_routing_settings
file mkdir $build_dir/reports

# -------------------------------------------------------------------- routes
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $build_dir/reports/detail_route_drc.rpt
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -droute_time_limit $route_time_limit -output_drc $drc_report -verbose 1]
file delete -force $drc_report
detailed_route {*}$route_options

# Nets that the detailed routes leave over the antenna rule get diodes and
# are routed again.
if {[check_antennas]} {
    repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
    detailed_placement
    global_connect
    detailed_route {*}$route_options
}

# -------------------------------------------------------------------- checks
proc marker_count {path} {
    if {![file exists $path]} { return 0 }
    set file [open $path]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}
set antennas [check_antennas -report_file $build_dir/reports/detail_route_antennas.rpt]
set markers  [marker_count $drc_report]
puts "router markers left: $markers, nets over the antenna rule: $antennas"
check_placement -verbose
check_macros
check_supplies
stop_unless_constrained

save_stage 9_detail_route
if {$markers || $antennas} {
    error "stage stopped: $markers router markers and $antennas antenna faults left ($drc_report)"
}
