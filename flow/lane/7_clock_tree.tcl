# ==============================================================================
# 7_clock_tree.tcl    Clock tree, then setup and hold repair
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 6_place {slow fast}
read_constraints constraints/fse_lane.func.sdc
set_wire_values
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The cells' fanout limit of 8 binds the tree too, so no cluster of sinks
# is larger. The skew bound keeps the tree from spending skew on paths.
set tree_options [list -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew]

# An SRAM clock advance is given as a negative latency on the SRAM clock
# pins, which the tree builds as skew and then removes.
if {$sram_clock_advance > 0} {
    set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK || name == A_BIST_CLK"]
    set_clock_latency -$sram_clock_advance $sram_clocks
    lappend tree_options {*}[latency_as_skew_options]
}
source [file join [file dirname [info script]] ../spare/spare_cells.tcl]
free_spare_flops
clock_tree_synthesis {*}$tree_options
hold_spares
set_propagated_clock [all_clocks]
file mkdir $build_dir/reports
report_cts -out_file $build_dir/reports/7_clock_tree_cts.txt
detailed_placement

# ------------------------------------------------------------------------------
# Port budgets after the tree
# ------------------------------------------------------------------------------

# The port delays count from the registers' mean clock arrival, which is
# known only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints constraints/fse_lane.func.sdc
estimate_parasitics -placement
report_clock_latency

# ------------------------------------------------------------------------------
# Repair at the slow and the fast corner
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $cts_setup_margin

repair_hold
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_constraints
check_macros
check_supplies

estimate_parasitics -placement
report_stage_timing 7_clock_tree
report_design_area

save_stage 7_clock_tree
