# ==============================================================================
# 11_fill.tcl    Fill cells and top metal fill zones
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 10_detail_route
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# ------------------------------------------------------------------------------
# Top grid over the lane
# ------------------------------------------------------------------------------

# The top's grid numbers come from its own settings, read in an interpreter
# of their own so that none of its names reach the lane's.
set top [interp create]
$top eval [list source $top_settings]
foreach name {margin band_height channel_max strap1_width keepout_strap_width strap1_space_min
              signal_corridor strap2_pitch_target strap2_width} {
    set grid($name) [$top eval [list set $name]]
}
interp delete $top

proc on_grid {value} { expr {round($value / 0.005) * 0.005} }
set width  [expr {[[$block getDieArea] xMax] / double($scale)}]
set height [expr {[[$block getDieArea] yMax] / double($scale)}]
lassign [lmap value [hole_box $hole_halo] {expr {$value / double($scale)}}] hole_x0 hole_y0 hole_x1 hole_y1
set space(TopMetal1) [expr {[[$tech findLayer TopMetal1] getSpacing] / double($scale)}]
set space(TopMetal2) [expr {[[$tech findLayer TopMetal2] getSpacing] / double($scale)}]

# TopMetal1: the lane's own straps, and the gaps between them and the
# outline's sides
set spans {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            lappend spans [list [expr {[$box xMin] / double($scale)}] [expr {[$box xMax] / double($scale)}]]
        }
    }
}
set edges [concat {{0.0 0.0}} [lsort -real -index 0 [lsort -unique $spans]] [list [list $width $width]]]
set gaps {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    lappend gaps [list [lindex $left 1] [lindex $right 0]]
}

# The top puts a strap in the middle of every gap but those whose far side
# lies within the signal corridor next to the vertical channel, which is at
# the lane's east side in both orientations. Beside the keep-out in u_lane0
# (R0) the two nearest straps on each side are wider. Their mirror images
# are reserved as wide as well, since the east lanes are placed MY.
set cut_x0 [expr {$hole_x0 - $grid(strap1_space_min)}]
set cut_x1 [expr {$hole_x1 + $grid(strap1_space_min)}]
set west {}
set east {}
foreach gap $gaps {
    lassign $gap x0 x1
    set centre [expr {($x0 + $x1) / 2}]
    set half [expr {min($grid(keepout_strap_width), $x1 - $x0 - 2 * $grid(strap1_space_min)) / 2}]
    if {$centre + $half <= $cut_x0} { lappend west [list [expr {$cut_x0 - $centre}] $centre] }
    if {$centre - $half >= $cut_x1} { lappend east [list [expr {$centre - $cut_x1}] $centre] }
}
set wide {}
foreach side [list $west $east] {
    foreach nearest [lrange [lsort -real -index 0 $side] 0 1] {
        lappend wide [lindex $nearest 1] [expr {$width - [lindex $nearest 1]}]
    }
}

# ------------------------------------------------------------------------------
# TopMetal1 zones
# ------------------------------------------------------------------------------

# Each gap outside the corridor holds a zone on each side of the top's
# strap, as far from it as the top keeps its straps from the lane's. The
# top's grid drops its straps over the lanes where a zone stands only one
# or two routing spaces away. The hole and its halo stay out.
set zones(TopMetal1) {}
foreach gap $gaps {
    lassign $gap x0 x1
    if {$x0 + $grid(strap1_space_min) > $width - $grid(signal_corridor)} continue
    set centre [expr {($x0 + $x1) / 2}]
    set strap $grid(strap1_width)
    foreach centre_wide $wide {
        if {abs($centre_wide - $centre) < 0.01} { set strap $grid(keepout_strap_width) }
    }
    set reserved [expr {$strap / 2 + $grid(strap1_space_min)}]
    foreach {zone_x0 zone_x1} [list $x0 [expr {$centre - $reserved}] [expr {$centre + $reserved}] $x1] {
        if {$zone_x1 - $zone_x0 < 2 * $space(TopMetal1)} continue
        if {$zone_x1 <= $hole_x0 || $zone_x0 >= $hole_x1} {
            lappend zones(TopMetal1) [list $zone_x0 0.0 $zone_x1 $height]
        } else {
            lappend zones(TopMetal1) [list $zone_x0 0.0 $zone_x1 $hole_y0] [list $zone_x0 $hole_y1 $zone_x1 $height]
        }
    }
}

# ------------------------------------------------------------------------------
# TopMetal2 zones
# ------------------------------------------------------------------------------

# The top's TopMetal2 pairs cross every lane at the same heights. The north
# lanes stand a whole number of pitches above the south ones, the pitch
# being the lane step on the manufacturing grid; VDD is centred a quarter
# pitch above the south lanes' edge, counted from the core's edge on the
# manufacturing grid, and VSS a pair spacing above it.
set grid_step     [expr {round(0.005 * $scale)}]
set pitch_count   [expr {round(($height + $grid(channel_max)) / $grid(strap2_pitch_target))}]
set lane_step     [expr {round($height * $scale) + round($grid(channel_max) * $scale)}]
set lane_step     [expr {$lane_step - $lane_step % $grid_step}]
while {$lane_step % ($pitch_count * $grid_step) != 0} { incr lane_step -$grid_step }
set pitch2        [expr {$lane_step / $pitch_count / double($scale)}]
set first_vdd     [expr {[on_grid [expr {fmod($grid(band_height) + $pitch2 / 4, $pitch2)}]] - $grid(band_height)}]
set pair_spacing  [expr {floor(($pitch2 / 2 - $grid(strap2_width)) / 0.005) * 0.005}]
set first_vdd     [expr {$first_vdd - ceil($first_vdd / $pitch2) * $pitch2}]

set reserved [expr {$grid(strap2_width) / 2 + $space(TopMetal2)}]
set bands {}
for {set centre $first_vdd} {$centre - $reserved < $height} {set centre [expr {$centre + $pitch2}]} {
    foreach strap_centre [list $centre [expr {$centre + $grid(strap2_width) + $pair_spacing}]] {
        lappend bands [list [expr {$strap_centre - $reserved}] [expr {$strap_centre + $reserved}]]
    }
}
set rows {}
set bottom 0.0
foreach band [lsort -real -index 0 $bands] {
    lassign $band y0 y1
    if {$y0 - $bottom >= 2 * $space(TopMetal2)} {
        lappend rows [list $bottom [expr {min($y0, $height)}]]
    }
    set bottom [expr {max($bottom, $y1)}]
}
if {$height - $bottom >= 2 * $space(TopMetal2)} {
    lappend rows [list $bottom $height]
}

set zones(TopMetal2) [lmap row $rows { list 0.0 {*}[linsert $row 1 $width] }]

# ------------------------------------------------------------------------------
# Zones as obstructions
# ------------------------------------------------------------------------------

# The TopMetal1 zones are routing obstructions in the database, so that the
# abstract blocks them for the top's router and grid. The TopMetal2 zones
# are not: with obstructions over most of the lane on that layer, the top's
# grid puts no via on any lane pin and fails. The top has no TopMetal2 but
# its grid, and its fill stage checks those straps against the zones in the
# fill plan, which hands all zones to the GDS fill with the hole, which keeps
# all fill below TopMetal2 out.
proc json_boxes {boxes} {
    join [lmap box $boxes { format {[%.3f, %.3f, %.3f, %.3f]} {*}$box }] ", "
}
foreach layer {TopMetal1 TopMetal2} {
    set zones($layer) [lmap box $zones($layer) { lmap value $box { on_grid $value } }]
}
foreach box $zones(TopMetal1) {
    odb::dbObstruction_create $block [$tech findLayer TopMetal1] {*}[lmap value $box { expr {round($value * $scale)} }]
}
set file [open $build_dir/fill_plan.json w]
puts $file "{\"keepouts\": \[[json_boxes [list [list $hole_x0 $hole_y0 $hole_x1 $hole_y1]]]\],"
puts $file " \"zones\": {\"TopMetal1\": \[[json_boxes $zones(TopMetal1)]\],"
puts $file "           \"TopMetal2\": \[[json_boxes $zones(TopMetal2)]\]}}"
close $file
puts [format "Fill zones: %d on TopMetal1, %d on TopMetal2 (pitch %.3f um, VDD at %.3f um), wide straps at %s" \
    [llength $zones(TopMetal1)] [llength $zones(TopMetal2)] $pitch2 [expr {$first_vdd + $pitch2}] [join [lsort -real $wide] ", "]]

save_stage 11_fill
