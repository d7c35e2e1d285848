# =============================================================================
# picture.tcl : layout picture of a top checkpoint
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

set source_def [setting_from_env PICTURE_DEF   $build_dir/place.def]
set image      [setting_from_env PICTURE_IMAGE doc/images/fse_top_place.png]

read_abstracts
read_def $source_def

# Supply nets are left out, so that the cells and macros show.
save_image -width 1400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image
