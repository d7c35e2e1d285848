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
# top's own straps and wires run on TopMetal1 and TopMetal2 over the lane,
# so those layers are blocked only by the database's own obstructions: the
# hole and its halo, and the metal fill zones.
write_abstract_lef -bloat_occupied_layers $views/fse_lane.bloated.lef

set file [open $views/fse_lane.bloated.lef]
set lines [split [read $file] \n]
close $file

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set top_obstructions {TopMetal1 {} TopMetal2 {}}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {[dict exists $top_obstructions $layer]} {
        dict lappend top_obstructions $layer [lmap value [box_of $box] {format %.3f [expr {double($value) / $scale}]}]
    }
}

set kept {}
set section ""
set layer ""
set blocked {}
foreach line $lines {
    set words [string map {; ""} [string trim $line]]
    if {[lindex $words 0] eq "OBS"} {
        set section obstruction
    } elseif {$section eq "obstruction" && [lindex $words 0] eq "END"} {
        dict for {top_layer boxes} $top_obstructions {
            if {![llength $boxes]} continue
            lappend kept "    LAYER $top_layer ;"
            foreach box $boxes {
                lappend kept "     RECT  $box ;"
            }
        }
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
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                error "stage stopped: the lane draws TopMetal2 on [$net getName]"
            }
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                error "stage stopped: the lane has a TopMetal2 pin ([$port getName])"
            }
        }
    }
}

set file [open $views/fse_lane.lef w]
puts -nonewline $file [join $kept \n]
close $file
file delete $views/fse_lane.bloated.lef
set hole [lmap value [hole_box $hole_halo] {format %.3f [expr {double($value) / $scale}]}]
if {$hole ni [dict get $top_obstructions $hole_top_layer]} {
    error "stage stopped: no $hole_top_layer obstruction over the hole ($hole)"
}
puts "Abstract: $views/fse_lane.lef from $stage, blocked [join $blocked {, }], [llength [dict get $top_obstructions TopMetal1]] TopMetal1 and [llength [dict get $top_obstructions TopMetal2]] TopMetal2 obstructions"
