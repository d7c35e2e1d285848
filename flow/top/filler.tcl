# =============================================================================
# filler.tcl : fill cells in the row gaps
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set ::clock_tree_built 1
load_stage $build_dir/9_detail_route.odb

filler_placement $fill_cells
global_connect

# -------------------------------------------------------------------- checks
check_placement -verbose
check_macros
check_supplies

save_stage 10_filler
