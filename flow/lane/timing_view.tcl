# ==============================================================================
# timing_view.tcl    Timing view of the lane at one corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# Each corner is written in a session of its own. With several corners
# loaded, every view takes the slow corner's clock-to-output, which would
# hide hold misses at the top.
set stage $::env(LANE_VIEW_STAGE)
set corner $::env(LANE_VIEW_CORNER)
open_stage $stage $corner
set views $build_dir/views

# The constraints are the functional mode's without the input drivers,
# since a driving cell on the clock port would be counted into every arc.
# Stages from the clock tree on time the built tree.
set ::clock_tree_built [expr {$stage ne "6_place"}]
read_constraints $views/fse_lane.views.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The routed lane's parasitics come from the extraction step, at the
# corner's interconnect capacitance. Earlier stages estimate from the
# placement.
set_wire_values
if {$stage eq "final"} {
    write_corner_spef $views/extracted.spef $corner $views/parasitics_$corner.spef
    read_spef $views/parasitics_$corner.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name fse_lane_$corner -cell_name fse_lane $views/fse_lane_$corner.lib
report_worst_slack -max
report_worst_slack -min
puts "Timing view: $views/fse_lane_$corner.lib from $stage"
