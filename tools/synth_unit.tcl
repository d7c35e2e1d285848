# ==============================================================================
# synth_unit.tcl    Flat synthesis of one unit for gate-level benches
# ==============================================================================

# Arguments: output folder, top module, then the RTL sources.
lassign $argv out top
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count 4

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# The top's cell choice, so that the unit's flops are those of the layout
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}
set_clock_gating -off

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Every register keeps its name, which the bench's delay groups select by
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

read_rtl -top $top {*}$sources
synthesize
write_netlist $out/synth.v
report_cell_usage > $out/synth_cells.rpt
