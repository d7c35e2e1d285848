# =============================================================================
# extract.tcl : parasitics of the routed top for its timing views
# =============================================================================

# This step runs in OpenROAD, from the final DEF, as sign-off extracts. The
# layout tool's own extraction gave about 3% more capacitance (run record
# R20). The cuts keep the technology LEF's resistance, since no wire values
# are read here, and each lane is a macro of its abstract.

source [file join [file dirname [info script]] settings.tcl]

set design_def $build_dir/final.def
set spef       $build_dir/views/extracted.spef

read_abstracts
read_def $design_def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
puts "parasitics: $spef from $design_def"
