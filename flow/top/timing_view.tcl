# =============================================================================
# timing_view.tcl : timing view of the top at one corner
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set views  $build_dir/views
set corner $::env(TOP_VIEW_CORNER)

# -------------------------------------------------------------------- corner
# The flow times the slow and fast corners only. The chip also reads the
# typical one, at 1.2 V and 25 C.
set cell_lib(typ)    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_corner(typ) typ_1p20V_25C
if {![info exists cell_lib($corner)]} { error "no corner $corner" }

# Each corner is written in a session of its own. With several corners
# loaded, every view takes the slow corner's clock-to-output, which would
# hide hold misses in the chip.
set corners [list $corner]
read_db $build_dir/final.odb
read_timing_views

# -------------------------------------------------------------------- constraints
# The constraints are the functional mode's without the input drivers,
# since a driving cell on a clock port would be counted into every arc.
set ::clock_tree_built 1
read_checked_sdc $views/$design_name.views.sdc
set_propagated_clock [all_clocks]
stop_unless_constrained

# -------------------------------------------------------------------- parasitics
# The extraction step's parasitics, at the corner's interconnect
# capacitance
write_corner_spef $views/extracted.spef $corner $views/parasitics_$corner.spef
read_spef $views/parasitics_$corner.spef
report_parasitic_annotation

# -------------------------------------------------------------------- view
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $views/${design_name}_$corner.lib
report_worst_slack -max
report_worst_slack -min
puts "timing view: $views/${design_name}_$corner.lib from final"
