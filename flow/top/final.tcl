# =============================================================================
# final.tcl : final database, netlist, parasitics and reports
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set ::clock_tree_built 1
load_stage $build_dir/10_filler.odb
set_propagated_clock [all_clocks]
file mkdir $build_dir/reports

# -------------------------------------------------------------------- layout
# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_verilog $build_dir/final.v

# -------------------------------------------------------------------- parasitics
# The timer sees the extracted values once they are read back, each corner
# at its own interconnect capacitance.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
    write_corner_spef $build_dir/final.spef $corner $build_dir/final_$corner.spef
    read_spef -corner $corner $build_dir/final_$corner.spef
}
report_parasitic_annotation

# -------------------------------------------------------------------- reports
set report $build_dir/reports/final_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
foreach corner $corners {
    puts [format "%s, extracted: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.rpt
report_clock_tree_figures $build_dir/reports/final_clock.rpt
set antennas [check_antennas -report_file $build_dir/reports/final_antennas.rpt]
puts "nets over the antenna rule: $antennas"
report_design_area
