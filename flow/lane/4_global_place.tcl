# ==============================================================================
# 4_global_place.tcl    Global placement and the stage checks
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 3_power_grid
read_constraints constraints/fse_lane.func.sdc

set_wire_values
set_routing_layers -signal $routing_layers

global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_constraints
check_macros
check_supplies -floorplanning

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global_place
