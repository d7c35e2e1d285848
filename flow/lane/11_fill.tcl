# ==============================================================================
# 11_fill.tcl    Fill cells in the row gaps
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 10_detail_route

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

save_stage 11_fill
