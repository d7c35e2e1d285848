# ==============================================================================
# 9_antennas.tcl    Antenna repair on the global routes
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 8_global_route {slow fast}
set ::clock_tree_built 1
read_constraints constraints/fse_lane.func.sdc
set_wire_values
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Diodes are placed short of the rule's ratio, since the detailed routes
# run longer than the global ones.
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
detailed_placement
check_placement -verbose
global_connect
file mkdir $build_dir/reports
set violations [check_antennas -report_file $build_dir/reports/9_antennas.txt]
puts "Antenna check: $violations nets break the rule on the global routes"

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_constraints
check_macros
check_supplies

estimate_parasitics -global_routing
report_stage_timing 9_antennas
report_design_area

save_stage 9_antennas
