# =============================================================================
# power_grid.tcl : top supply grid over the die and the lanes
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
load_stage $build_dir/2_scan_swap.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc on_grid {value} { expr {round($value / 0.005) * 0.005} }
proc box_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# -------------------------------------------------------------------- geometry
# Everything below is found in the floorplan: the die, the core, the lanes
# and the keep-out, which is the only routing obstruction on TopMetal1.
lassign [box_microns [$block getDieArea]]  die_left die_bottom die_right die_top
lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
set lanes [lmap name $lane_names { $block findInst $name }]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "TopMetal1"} { set keepout [box_microns $box] }
}
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top

# lane columns, west and east, and the vertical channel between them
set columns {}
foreach lane $lanes {
    lassign [box_microns [$lane getBBox]] x1 y1 x2 y2
    dict set columns $x1 $x2
}
set columns [lsort -real -stride 2 -index 0 $columns]
lassign $columns west_left west_right east_left east_right

# -------------------------------------------------------------------- TopMetal1 straps
# The lanes' own TopMetal1 straps are their supply pins. Over each column of
# lanes the top runs one strap of its own in every free gap between them,
# alternating VDD and VSS, and leaves the rest of the gap to signals. The
# straps beside the keep-out are wider, since the keep-out cuts those that
# would cross it.
proc free_gaps {left right spans spacing} {
    set gaps {}
    set edge [expr {$left + $spacing}]
    foreach span $spans {
        lassign $span x1 x2
        if {$x1 - $spacing > $edge} { lappend gaps [list $edge [expr {$x1 - $spacing}]] }
        set edge [expr {max($edge, $x2 + $spacing)}]
    }
    if {$right - $spacing > $edge} { lappend gaps [list $edge [expr {$right - $spacing}]] }
    return $gaps
}

set straps {}
set net_index 0
foreach {left right} $columns {
    set spans {}
    foreach lane $lanes {
        if {abs([microns [[$lane getBBox] xMin]] - $left) < 0.001} { lappend spans {*}[lane_strap_spans $lane] }
    }
    set gaps [free_gaps $left $right [lsort -real -index 0 [lsort -unique $spans]] $strap1_space_min]
    # The two straps on each side of the keep-out, one of each supply, are
    # widened. They stay clear of the keep-out and of the lane's hole round
    # it by the strap spacing.
    set beside_keepout {}
    if {$keepout_left >= $left && $keepout_right <= $right} {
        set cut_left  $keepout_left
        set cut_right $keepout_right
        foreach lane $lanes {
            if {abs([microns [[$lane getBBox] xMin]] - $left) > 0.001} continue
            foreach box [[$lane getMaster] getObstructions] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
                lassign [lane_span $lane [$box xMin] [$box xMax]] x1 x2
                if {$x2 > $keepout_left && $x1 < $keepout_right} {
                    set cut_left  [expr {min($cut_left, $x1)}]
                    set cut_right [expr {max($cut_right, $x2)}]
                }
            }
        }
        set cut_left  [expr {$cut_left - $strap1_space_min}]
        set cut_right [expr {$cut_right + $strap1_space_min}]
        set west {}
        set east {}
        foreach gap $gaps {
            lassign $gap x1 x2
            set half [expr {min($keepout_strap_width, $x2 - $x1) / 2}]
            set center [expr {($x1 + $x2) / 2}]
            if {$center + $half <= $cut_left}  { lappend west [list [expr {$cut_left - $center}] $gap] }
            if {$center - $half >= $cut_right} { lappend east [list [expr {$center - $cut_right}] $gap] }
        }
        foreach side [list $west $east] {
            foreach nearest [lrange [lsort -real -index 0 $side] 0 1] { lappend beside_keepout [lindex $nearest 1] }
        }
    }
    foreach gap $gaps {
        lassign $gap x1 x2
        # signal corridor beside the vertical channel, but for the straps
        # that feed round the keep-out
        if {$gap ni $beside_keepout && min(abs($x1 - $west_right), abs($x2 - $east_left)) < $signal_corridor} continue
        set width [on_grid [expr {$gap in $beside_keepout ? min($keepout_strap_width, $x2 - $x1) : $strap1_width}]]
        if {$x2 - $x1 < $width} continue
        set net [lindex {VDD VSS} [expr {$net_index % 2}]]
        lappend straps [list $net [expr {($x1 + $x2) / 2}] $width]
        incr net_index
    }
}

# vertical channel trunks
set channel_center [expr {($west_right + $east_left) / 2}]
set trunk_offset [expr {($channel_strap_width + $trunk_gap) / 2}]
lappend straps [list VDD [expr {$channel_center - $trunk_offset}] $channel_strap_width]
lappend straps [list VSS [expr {$channel_center + $trunk_offset}] $channel_strap_width]
set straps [lsort -real -index 1 $straps]

# -------------------------------------------------------------------- grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2

# The ring fills the margins: TopMetal1 trunks west and east, TopMetal2
# north and south, VDD outside VSS.
set ring_offset 4.0
set ring_width  [on_grid [expr {($margin - 2 * $ring_offset - 5.0) / 2}]]
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths [list $ring_width $ring_width] \
    -spacings {5.0 5.0} -core_offsets [list $ring_offset $ring_offset]

add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins -extend_to_core_ring

# Straps are placed one by one by their centres, counted from the core's
# west edge, and run up to the ring.
set core_span [expr {$core_right - $core_left}]
foreach strap $straps {
    lassign $strap net center width
    add_pdn_stripe -grid top -layer TopMetal1 -nets $net -width $width -pitch $core_span -number_of_straps 1 \
        -offset [on_grid [expr {$center - $core_left}]] -extend_to_core_ring
}

# TopMetal2 pairs across the die at the same offset to every lane, VDD centred
# a quarter pitch above each lane's south edge and VSS near three quarters.
# The floorplan set the lanes' rows a whole number of pitches apart.
set lane_rows [lsort -real -unique [lmap lane $lanes { microns [[$lane getBBox] yMin] }]]
lassign $lane_rows south_lane_bottom north_lane_bottom
set lane_step [expr {$north_lane_bottom - $south_lane_bottom}]
set strap2_pitch [expr {$lane_step / round($lane_step / $strap2_pitch_target)}]
set pair_spacing [expr {floor(($strap2_pitch / 2 - $strap2_width) / 0.005) * 0.005}]
set strap2_first [on_grid [expr {fmod($south_lane_bottom + $strap2_pitch / 4 - $core_bottom, $strap2_pitch)}]]
add_pdn_stripe -grid top -layer TopMetal2 -width $strap2_width -spacing $pair_spacing \
    -pitch $strap2_pitch -offset $strap2_first -starts_with POWER -extend_to_core_ring

# Metal1 rails reach TopMetal1 through stacks two cuts wide, which leave
# the channels' Metal2 to Metal5 tracks mostly free.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# lane pins under the TopMetal2 straps
define_pdn_grid -name lanes -macro -cells $lane_master -grid_over_pg_pins
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# SRAM straps on Metal5 across their Metal4 supply pins
define_pdn_grid -name srams -macro -cells $sram_names -grid_over_boundary -halo 2
add_pdn_stripe -grid srams -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 5.0 -spacing 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# -------------------------------------------------------------------- checks
# The grid generator drops a strap that would come too near another shape,
# so every strap asked for is looked up in the result.
set missing {}
foreach strap $straps {
    lassign $strap name center width
    set found 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            lassign [box_microns $box] x1 y1 x2 y2
            if {abs(($x1 + $x2) / 2 - $center) < 0.01 && abs($x2 - $x1 - $width) < 0.01} { set found 1 }
        }
    }
    if {!$found} { lappend missing $strap }
}
if {[llength $missing]} { error "TopMetal1 straps missing from the grid: $missing" }

foreach name {VDD VSS} {
    if {![check_power_grid -net $name]} { error "$name is not connected throughout" }
}
check_supplies

# -------------------------------------------------------------------- sources
# The supplies enter through TopMetal2 above the widest TopMetal1 straps: the
# two margins and the vertical channel, on the north and south edges. The same
# points go to the sign-off configurations: the top's taps, and the crossings
# of the top's TopMetal2 straps with u_lane0's TopMetal1 pins in the lane's own
# frame. Every copy sits at the same offset to the TopMetal2 pitch, so one
# lane's points serve all four.
proc strap_boxes {name layer} {
    set boxes {}
    foreach swire [[$::block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} { lappend boxes [box_microns $box] }
        }
    }
    return $boxes
}

proc source_list {points} {
    join [lmap point $points { format {["%s", %.3f, %.3f]} {*}$point }] ", "
}
set top_points  {VDD {} VSS {}}
set lane_points {VDD {} VSS {}}
set lane0  [$block findInst u_lane0]
lassign [box_of $lane0] lane_x lane_y
set lane_x [to_microns $lane_x]
set lane_y [to_microns $lane_y]
foreach name {VDD VSS} {
    set tm1 [strap_boxes $name TopMetal1]
    set tm2 [strap_boxes $name TopMetal2]
    set widest [lrange [lsort -real -decreasing -index 0 [lmap box $tm1 {
        lassign $box x1 y1 x2 y2
        list [expr {$x2 - $x1}] [expr {($x1 + $x2) / 2}]
    }]] 0 2]
    set rows [lsort -real -index 0 [lmap box $tm2 {
        lassign $box x1 y1 x2 y2
        list [expr {($y1 + $y2) / 2}] $x1 $x2
    }]]
    foreach edge [list [lindex $rows 0] [lindex $rows end]] {
        foreach column $widest {
            dict lappend top_points $name [list TopMetal2 [lindex $column 1] [lindex $edge 0]]
        }
    }
    foreach pin [[[$lane0 getMaster] findMTerm $name] getMPins] {
        foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
            set x1 [to_microns [$box xMin]]
            set x2 [to_microns [$box xMax]]
            set y1 [to_microns [$box yMin]]
            set y2 [to_microns [$box yMax]]
            foreach row $rows {
                lassign $row y row_x1 row_x2
                set local_y [expr {$y - $lane_y}]
                set centre_x [expr {($x1 + $x2) / 2 + $lane_x}]
                if {$local_y < $y1 || $local_y > $y2 || $centre_x < $row_x1 || $centre_x > $row_x2} continue
                dict lappend lane_points $name [list TopMetal1 [expr {($x1 + $x2) / 2}] $local_y]
            }
        }
    }
}
puts "power sources (net x y um):"
foreach name {VDD VSS} {
    foreach point [dict get $top_points $name] {
        puts [format "  %s %.3f %.3f" $name [lindex $point 1] [lindex $point 2]]
    }
}
puts "lane sources: [llength [dict get $lane_points VDD]] VDD, [llength [dict get $lane_points VSS]] VSS"
foreach {level points} [list fse_top $top_points fse_lane $lane_points] {
    set out [open $build_dir/$level.sources.toml w]
    puts $out "# generated by flow/top/power_grid.tcl from the top's power grid; make power-sources copies it to signoff/"
    puts $out {[power]}
    foreach name {VDD VSS} {
        puts $out "sources.$name = \[[source_list [lsort -real -index 1 [lsort -real -index 2 [lsort -unique [dict get $points $name]]]]]\]"
    }
    close $out
}

save_stage 3_power_grid
