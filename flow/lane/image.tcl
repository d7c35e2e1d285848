# ==============================================================================
# image.tcl    Picture of the placed lane
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_def $build_dir/6_place.def

# Rails, pin shapes and instance names are left out, and the width is kept
# small, so that the file stays under 300 kB.
set options [list -display_option [list Misc/Instances/Names false]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 520 {*}$options doc/images/fse_lane_place.png
