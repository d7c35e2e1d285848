# ==============================================================================
# settings.tcl    ECO 2 settings, the same for every level and grade
# ==============================================================================

# -------------------------------------------------------------- start
# The stage starts from the released level's final database and writes to
# the ECO level's own folder, both named by the environment.
set eco2_start   $::env(ECO2_START)
set eco2_dir     $::env(ECO2_DIR)
set eco2_edits   $eco2_dir/edits.tsv
set thread_count 8

# -------------------------------------------------------------- held layers
# Base layers and the layers above Metal4 keep every shape. The changed
# nets are routed on Metal1 to Metal4 alone, and their own shapes on the
# held layers stay as they are, joined from Metal4 where they leave it.
set eco2_route_layers {Metal1 Metal4}
set eco2_held_layers  {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
