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

# The detailed placer takes every placement blockage as full, so the
# horizontal channel's partial blockages go once the global placement has
# kept the logic out. Repeaters can then stand there.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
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

# Utilization counts standard cells and SRAMs over the band, the top's
# placeable area. Cells in the channels are counted apart.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set band_top [tcl::mathfunc::min {*}[lmap name $lane_names { [[$block findInst $name] getBBox] yMin }]]
set band_area [expr {double([$core xMax] - [$core xMin]) * ($band_top - [$core yMin])}]
set band_cells 0.0
set channel_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $lane_master} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[lindex [box_of $inst] 1] < $band_top} { set band_cells [expr {$band_cells + $area}] } else { set channel_cells [expr {$channel_cells + $area}] }
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "band utilization %.1f%% (%.0f um2 of cells and SRAMs over %.0f um2), channels %.0f um2 of cells" \
    [expr {100 * $band_cells / $band_area}] [expr {$band_cells / $dbu2}] [expr {$band_area / $dbu2}] [expr {$channel_cells / $dbu2}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_electrical.rpt

save_stage 6_place
write_def $build_dir/place.def
