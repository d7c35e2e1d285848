# ==============================================================================
# 6_place.tcl    Port buffers, repair and detailed placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 5_scan_stitch
read_constraints constraints/fse_lane.func.sdc

set_wire_values
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every switching port gets a buffer of its own. The buffer pass skips the
# inputs under case analysis, so test_mode and scan_en get theirs by name.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_port -net_name ${port}_buffered
}

# ------------------------------------------------------------------------------
# Repair at the slow corner
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
improve_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_constraints
check_macros
check_supplies

estimate_parasitics -placement
file mkdir $build_dir/reports
set timing_report $build_dir/reports/6_place_timing.txt
tee -file $timing_report {report_worst_slack -max}
tee -append -file $timing_report {report_tns}
tee -append -file $timing_report {report_checks -path_delay max -group_path_count 20 -format end}
tee -append -file $timing_report {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}}
tee -append -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_design_area

save_stage 6_place
file copy -force $build_dir/6_place.def $build_dir/place.def
