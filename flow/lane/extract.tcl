# ==============================================================================
# extract.tcl    Parasitics of the routed lane for its timing views
# ==============================================================================

# This step runs in OpenROAD, from the final DEF. The layout tool's own
# extraction gave about 3% more capacitance than OpenROAD's, which sign-off
# extracts with, and timing views written from it put the lane's boundary
# paths up to 21 ps away from flat timing (run record R20). The cuts keep
# the technology LEF's resistance, since no wire values are read here.

source [file join [file dirname [info script]] settings.tcl]

set rules  $platform/rcx_patterns.rules
set design_def $build_dir/final.def
set spef   $build_dir/views/extracted.spef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master [list $cost_bank_master $trace_master] {
    foreach folder $sram_folders {
        if {[file exists $folder/lef/$master.lef]} {
            read_lef $folder/lef/$master.lef
            break
        }
    }
}
read_def $design_def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "parasitics: $spef from $design_def"
