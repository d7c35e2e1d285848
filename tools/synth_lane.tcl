# ==============================================================================
# synth_lane.tcl    Lane synthesis with gatesyn
# ==============================================================================

# Arguments: output folder, constraints, state units, then the RTL sources.
lassign $argv out sdc units
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The views are those that sign-off reads, the flow platform's where it has
# them. The standard cells come first, since the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Wire loads come from the layers, not from the library's wire load model.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Scan flops come from the layout's scan swap. Clock gates are only those
# that the RTL instantiates.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}
set_clock_gating -off

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Every register of the RTL keeps its cell, its name and its polarity, so that
# sign-off and the equivalence check pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

read_rtl -top fse_lane -parameter STATE_UNITS=$units {*}$sources
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out/synth_stages

write_netlist $out/synth.v
report_cell_usage > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_checks -path_count 20 -format end > $out/synth_timing.rpt
report_wns >> $out/synth_timing.rpt
report_tns >> $out/synth_timing.rpt
