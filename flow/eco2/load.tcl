# ==============================================================================
# load.tcl    Spliced DEF read back as the level's routed database
# ==============================================================================

# The database is written under the name of the level's own stage before its
# final one, so that the level's final stage, GDS and views follow as in the
# release.
source [file join [file dirname [info script]] settings.tcl]
foreach lef $::env(ECO2_LEFS) {
    read_lef $lef
}
read_def $eco2_dir/eco2_3_splice.def
check_placement -verbose
write_db $eco2_dir/$::env(ECO2_STAGE).odb
