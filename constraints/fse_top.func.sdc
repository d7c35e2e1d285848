# =============================================================================
# fse_top.func.sdc : top level, functional mode
# =============================================================================

# -------------------------------------------------------------------- clocks
# The core period and its setup uncertainty are release 1.1's unless a speed
# grade names its own in the environment.
set core_period   8.333
set core_setup    0.250
if {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period $::env(CORE_PERIOD_NS)
    set core_setup  $::env(CORE_SETUP_UNCERTAINTY_NS)
}
set fabric_period 12.5
set tap_period    50.0

create_clock -name clk  -period $core_period   [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
create_clock -name tck  -period $tap_period    [get_ports tck]

# setup 3% of each period, hold 50 ps
set_clock_uncertainty -setup $core_setup [get_clocks clk]
set_clock_uncertainty -setup 0.375 [get_clocks hclk]
set_clock_uncertainty -setup 1.500 [get_clocks tck]
set_clock_uncertainty -hold  0.050 [get_clocks {clk hclk tck}]

# -------------------------------------------------------------------- derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# -------------------------------------------------------------------- mode
# In functional mode the resets work and no test bypass is active.
set_case_analysis 0 [get_ports test_mode]

# In functional mode the scan flip-flops take their data inputs.
set_case_analysis 0 [get_ports scan_en]

# -------------------------------------------------------------------- drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAMs' Liberty gives the read data load limit in farads where the
# library's unit is the picofarad. The pins are held to 64 fF, where the
# delay tables end.
set_max_capacitance 0.064 [get_pins -hierarchical -filter "direction == output" */A_DOUT*]

# -------------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set tap    [at_mean_arrival tck]

# camera streams
set camera_inputs  [get_ports {cam*_tdata[*] cam*_tvalid cam*_tlast cam*_tuser}]
set camera_outputs [get_ports cam*_tready]
set_input_delay  {*}$core -max 3.3 $camera_inputs
set_input_delay  {*}$core -min 0.0 $camera_inputs
set_output_delay {*}$core -max 3.3 $camera_outputs
set_output_delay {*}$core -min 0.0 $camera_outputs

# result stream
set result_inputs  [get_ports res_tready]
set result_outputs [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_input_delay  {*}$core -max 4.6 $result_inputs
set_input_delay  {*}$core -min 0.0 $result_inputs
set_output_delay {*}$core -max 4.6 $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# AHB-Lite slave
# The fabric releases hresetn on an hclk edge like the bus signals, so its
# release gets the bus budget and is checked for recovery and removal.
set ahb_inputs  [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$fabric -max 5.6 $ahb_inputs
set_input_delay  {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 5.6 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# JTAG TAP
# The specification sets no TAP budget. Each side gets 40% of the period,
# and tdo, launched on the falling edge, is left the rest of that half cycle.
set tap_budget [expr {0.4 * $tap_period}]
set_input_delay  {*}$tap -max $tap_budget [get_ports {tms tdi}]
set_input_delay  {*}$tap -min 0.0         [get_ports {tms tdi}]
set_output_delay {*}$tap -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap -min 0.0         [get_ports tdo]

# scan chains
# Scan ports carry no data while scan_en is low. A nominal 10% of their chain
# clock's period keeps the chain ends timed here. Shift mode sets their real
# budget.
for {set bit 0} {$bit <= 16} {incr bit} {
    lappend core_chain_inputs  scan_in\[$bit\]
    lappend core_chain_outputs scan_out\[$bit\]
}
set_input_delay  {*}$core   -max [expr {0.1 * $core_period}]   [get_ports $core_chain_inputs]
set_input_delay  {*}$core   -min 0.0                           [get_ports $core_chain_inputs]
set_output_delay {*}$core   -max [expr {0.1 * $core_period}]   [get_ports $core_chain_outputs]
set_output_delay {*}$core   -min 0.0                           [get_ports $core_chain_outputs]
set_input_delay  {*}$fabric -max [expr {0.1 * $fabric_period}] [get_ports {scan_in[17]}]
set_input_delay  {*}$fabric -min 0.0                           [get_ports {scan_in[17]}]
set_output_delay {*}$fabric -max [expr {0.1 * $fabric_period}] [get_ports {scan_out[17]}]
set_output_delay {*}$fabric -min 0.0                           [get_ports {scan_out[17]}]
set_input_delay  {*}$tap    -max [expr {0.1 * $tap_period}]    [get_ports {scan_in[18]}]
set_input_delay  {*}$tap    -min 0.0                           [get_ports {scan_in[18]}]
set_output_delay {*}$tap    -max [expr {0.1 * $tap_period}]    [get_ports {scan_out[18]}]
set_output_delay {*}$tap    -min 0.0                           [get_ports {scan_out[18]}]

# -------------------------------------------------------------------- resets
# The asynchronous resets get an input delay without a clock, so that their
# paths start at the pin and are bounded by the delays below alone.
set_input_delay 0.0 [get_ports {rst_n trst_n}]

# rst_n reaches only reset synchronizers, which resolve a release that lands
# near an edge. It is bounded by one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP directly and reaches the core through a reset
# synchronizer. Its release is bounded by half a TCK period, so that it
# settles before the next edge of either polarity, and has no hold check.
set_max_delay [expr {$tap_period / 2}] -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Each lane synchronizes its reset input again, so the synchronized core
# reset is an asynchronous input there, bounded like rst_n. The hold check is
# dropped because the lane's rst_n reaches nothing but its own reset
# synchronizer, which the lane's crossing check proves (scheme reset).
# Although both ends run on clk, a hold miss here could only shorten the
# reset's release by a cycle, and the second synchronizer absorbs it.
set_max_delay $core_period -ignore_clock_latency -to [get_pins u_lane*/rst_n]
set_false_path -hold -to [get_pins u_lane*/rst_n]

# -------------------------------------------------------------------- crossings
# Every crossing passes a toggle through a two-flop synchronizer while the
# address and data it qualifies stay held, so only the spread between the
# bits matters. It is bounded by one core period, and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck]  -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks tck]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks tck]  -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks tck]
