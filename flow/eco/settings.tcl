# =============================================================================
# settings.tcl : ECO settings on top of the top level's own
# =============================================================================

source [file join [file dirname [info script]] .. top settings.tcl]

# -------------------------------------------------------------------- eco
# The ECO starts from the released database and its extraction, both
# named by the environment.
set eco_start       $::env(ECO_START)
set eco_start_dir   [file dirname $eco_start]
set eco_edits       [setting_from_env ECO_EDITS $build_dir/edits.tsv]

# Hold is repaired to zero alone. A margin pads every released path that
# meets hold narrowly, at the fast corner down to 0.036 ns, which would
# touch cells and nets that the change does not reach. The new paths meet
# hold by 0.15 ns or more before routing.
set eco_hold_margin -0.001

# The library's fanout limit, which binds the clock tree's leaf buffers too.
set eco_clock_fanout 8
