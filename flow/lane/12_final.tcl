# ==============================================================================
# 12_final.tcl    Final database, netlist, parasitics and reports
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 11_fill {slow fast}
set ::clock_tree_built 1
read_constraints constraints/fse_lane.func.sdc
set_propagated_clock [all_clocks]
set_wire_values

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The scan stitch moves each scan output port off the net that drove it,
# and that net keeps the port's name. The netlist writer gives such a net
# a name of its own, so the layout's net is renamed the same way, and the
# parasitics of the layout then name the nets of the netlist.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net ne "NULL" && $net ne [$port getNet]} {
        $net rename "net_[string map {[ _ ] _} [$port getName]]"
    }
}

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_verilog $build_dir/final.v

# ------------------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    write_corner_spef $build_dir/final.spef $corner $build_dir/final_$corner.spef
    read_spef -corner $corner $build_dir/final_$corner.spef
}

check_constraints
report_stage_timing 12_final
report_design_area
set violations [check_antennas -report_file $build_dir/reports/12_antennas.txt]
puts "Antenna check: $violations nets break the rule"
