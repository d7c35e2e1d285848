# ==============================================================================
# lane_views_signoff.tcl    Lane timing view from sign-off's parasitics
# ==============================================================================

# A trial view for the boundary check: the flow's own timing view, written
# from the sign-off run's parasitics of the same corner in place of the
# flow's extraction. One corner a session, as for the flow's views.
source [file join [file dirname [info script]] .. flow lane common.tcl]

set corner $::env(TRIAL_CORNER)
set views  $::env(TRIAL_VIEWS)
set spef   $::env(TRIAL_SPEF)
file mkdir $views
open_stage final $corner

set ::clock_tree_built 1
read_constraints $build_dir/views/fse_lane.views.sdc
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -library_name fse_lane_$corner -cell_name fse_lane $views/fse_lane_$corner.lib
report_worst_slack -max
report_worst_slack -min
puts "Timing view: $views/fse_lane_$corner.lib from final and $spef"
