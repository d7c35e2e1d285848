# ==============================================================================
# grade_133.tcl    Lane settings of the 133 MHz speed grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Metal fill adds about 0.27 ns to the state units' worst path (R27), which
# the sign-off timing does not see, so every repair aims that much further.
set place_setup_margin 0.6

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set cts_setup_margin 0.5

# SRAM clock advance
# The 512x64 read path keeps about 0.18 ns with the SRAM and its capture
# registers clocked together. Clocking the SRAMs 0.25 ns ahead leaves their
# inputs over 2 ns (A_MEN's 0.97 ns setup included).
set sram_clock_advance 0.25

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set route_setup_margin 0.4
