# ==============================================================================
# fse_lane.shift.sdc   Lane constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

set period 40.0

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode holds every internal reset inactive and bypasses the synchronizer.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high, so every scan flop loads its scan data pin.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAMs' Liberty states the read data's load limit in farads, so it reads
# as zero. The pins are held to 64 fF instead, where their tables end.
set_max_capacitance 0.064 [get_pins -hierarchical -filter "direction == output" */A_DOUT*]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The shares of the functional mode hold at the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max [expr {0.60 * $period}]
set output_max [expr {0.60 * $period}]

# camera samples
set camera_in [get_ports {cam_tdata[*] cam_tvalid cam_tlast cam_tuser}]
set_input_delay {*}$outside -max $input_max $camera_in
set_input_delay {*}$outside -min 0.0 $camera_in
set_output_delay {*}$outside -max $output_max [get_ports cam_tready]
set_output_delay {*}$outside -min 0.0 [get_ports cam_tready]

# road profile
set profile_in [get_ports {prof_rvalid prof_rlane[*] prof_rdata[*]}]
set profile_out [get_ports {prof_req prof_row[*]}]
set_input_delay {*}$outside -max $input_max $profile_in
set_input_delay {*}$outside -min 0.0 $profile_in
set_output_delay {*}$outside -max $output_max $profile_out
set_output_delay {*}$outside -min 0.0 $profile_out

# register bus
set config_in [get_ports {cfg_wr cfg_rd cfg_bcast cfg_lane[*] cfg_addr[*] cfg_wdata[*] cfg_enable lane_id[*]}]
set config_out [get_ports {cfg_rdata[*] lane_idle}]
set_input_delay {*}$outside -max $input_max $config_in
set_input_delay {*}$outside -min 0.0 $config_in
set_output_delay {*}$outside -max $output_max $config_out
set_output_delay {*}$outside -min 0.0 $config_out

# records
set_input_delay {*}$outside -max $input_max [get_ports rec_ack]
set_input_delay {*}$outside -min 0.0 [get_ports rec_ack]
set record_out [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$outside -max $output_max $record_out
set_output_delay {*}$outside -min 0.0 $record_out

# memory test bus
set bist_in [get_ports {bist_en bist_addr[*] bist_wr bist_rd bist_data bist_clr}]
set_input_delay {*}$outside -max $input_max $bist_in
set_input_delay {*}$outside -min 0.0 $bist_in
set_output_delay {*}$outside -max $output_max [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_fail[*]}]

# scan chains
set_input_delay {*}$outside -max $input_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# The lane synchronizes rst_n again, so its release is not timed to clk. A
# bound of one functional period keeps the wire to the synchronizer short.
# The functional period is release 1.1's unless a speed grade names its own.
set core_period 8.333
if {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period $::env(CORE_PERIOD_NS)
}
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Assertion is asynchronous and the synchronizer has no hold to keep.
set_false_path -hold -from [get_ports rst_n]
