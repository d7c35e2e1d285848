# ==============================================================================
# abstract.tcl    Abstract view of the lane for the top
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(LANE_VIEW_STAGE)
open_stage $stage
set views $build_dir/views
file mkdir $views

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer that the lane uses is blocked over the whole outline. The
# top's own straps and wires run on TopMetal1 between the lane's straps,
# so that layer's blockage is cut back to the hole and its halo.
write_abstract_lef -bloat_occupied_layers $views/fse_lane.bloated.lef

set file [open $views/fse_lane.bloated.lef]
set lines [split [read $file] \n]
close $file

set scale [[ord::get_db_block] getDbUnitsPerMicron]
set hole [lmap value [hole_box $hole_halo] {format %.3f [expr {double($value) / $scale}]}]

set kept {}
set section ""
set layer ""
set blocked {}
foreach line $lines {
    set words [string map {; ""} [string trim $line]]
    if {[lindex $words 0] eq "OBS"} {
        set section obstruction
    } elseif {$section eq "obstruction" && [lindex $words 0] eq "END"} {
        lappend kept "    LAYER $hole_top_layer ;" "     RECT  $hole ;"
        set section ""
        set layer ""
    } elseif {$section eq "obstruction" && [lindex $words 0] eq "LAYER"} {
        set layer [lindex $words 1]
        lappend blocked $layer
    }
    if {[string match TopMetal* $layer]} continue
    lappend kept $line
}

# The lane must block Metal1 to Metal5 and reach no layer above TopMetal1.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $blocked} {
        error "stage stopped: the abstract leaves $layer open"
    }
}
if {"TopMetal2" in $blocked || [lsearch -glob $lines "*LAYER TopMetal2*"] >= 0} {
    error "stage stopped: the lane reaches TopMetal2"
}

set file [open $views/fse_lane.lef w]
puts -nonewline $file [join $kept \n]
close $file
file delete $views/fse_lane.bloated.lef
puts "Abstract: $views/fse_lane.lef from $stage, blocked [join $blocked {, }], $hole_top_layer only over the hole ($hole)"
