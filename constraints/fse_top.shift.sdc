# =============================================================================
# fse_top.shift.sdc : top level, scan shift mode
# =============================================================================

# -------------------------------------------------------------------- clocks
set shift_period 40.0

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
create_clock -name tck  -period $shift_period [get_ports tck]

# setup 3% of the period, hold 50 ps
set_clock_uncertainty -setup 1.200 [get_clocks {clk hclk tck}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk hclk tck}]

# -------------------------------------------------------------------- derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# -------------------------------------------------------------------- mode
# In shift mode test_mode holds every internal reset inactive.
set_case_analysis 1 [get_ports test_mode]

# In shift mode the scan flip-flops take their scan inputs and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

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

# Functional ports keep their functional budgets, because the data inputs of
# the scan flip-flops stay timed while scan_en is high.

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
set ahb_inputs  [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$fabric -max 5.6 $ahb_inputs
set_input_delay  {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 5.6 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# JTAG TAP, 40% of the period on each side as in functional mode
set tap_budget [expr {0.4 * $shift_period}]
set_input_delay  {*}$tap -max $tap_budget [get_ports {tms tdi}]
set_input_delay  {*}$tap -min 0.0         [get_ports {tms tdi}]
set_output_delay {*}$tap -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap -min 0.0         [get_ports tdo]

# scan chains, 40% of the shift period on each side
for {set bit 0} {$bit <= 16} {incr bit} {
    lappend core_chain_inputs  scan_in\[$bit\]
    lappend core_chain_outputs scan_out\[$bit\]
}
set scan_budget [expr {0.4 * $shift_period}]
set_input_delay  {*}$core   -max $scan_budget [get_ports $core_chain_inputs]
set_input_delay  {*}$core   -min 0.0          [get_ports $core_chain_inputs]
set_output_delay {*}$core   -max $scan_budget [get_ports $core_chain_outputs]
set_output_delay {*}$core   -min 0.0          [get_ports $core_chain_outputs]
set_input_delay  {*}$fabric -max $scan_budget [get_ports {scan_in[17]}]
set_input_delay  {*}$fabric -min 0.0          [get_ports {scan_in[17]}]
set_output_delay {*}$fabric -max $scan_budget [get_ports {scan_out[17]}]
set_output_delay {*}$fabric -min 0.0          [get_ports {scan_out[17]}]
set_input_delay  {*}$tap    -max $scan_budget [get_ports {scan_in[18]}]
set_input_delay  {*}$tap    -min 0.0          [get_ports {scan_in[18]}]
set_output_delay {*}$tap    -max $scan_budget [get_ports {scan_out[18]}]
set_output_delay {*}$tap    -min 0.0          [get_ports {scan_out[18]}]

# -------------------------------------------------------------------- resets
# The asynchronous resets get an input delay without a clock, so that their
# paths start at the pin and are bounded by the delays below alone.
set_input_delay 0.0 [get_ports {rst_n trst_n}]

# The reset synchronizers' flip-flops still see rst_n, which they resolve.
# Bounded by one period, no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n release, bounded by half a period so that it settles before the next
# TCK edge of either polarity, no hold check.
set_max_delay [expr {$shift_period / 2}] -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# The lanes' reset inputs need no bound here: test_mode holds them inactive,
# so no path reaches them.

# -------------------------------------------------------------------- crossings
# The functional crossings stay in place while shifting. Their synchronizers
# hold the data stable, so the bits' spread is bounded by one period and hold
# does not apply.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks tck]  -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks tck]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks tck]  -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks tck]
