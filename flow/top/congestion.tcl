# =============================================================================
# congestion.tcl : wires of the global routes at each cut
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set ::clock_tree_built 1
load_stage $build_dir/8_global_route.odb
apply_routing_settings
file mkdir $build_dir/reports

# -------------------------------------------------------------------- cuts
# The wires that cross each cut are counted against its usable tracks: the
# foot of the vertical channel, the horizontal channel beside each lane
# column, and TopMetal1 across each south lane. The foot's line lies one
# channel width above the lanes' south edge, clear of the wires that turn
# into the south lanes' pins there.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }

set lanes {}
foreach name $lane_names { dict set lanes $name [box_of [$block findInst $name]] }
lassign [dict get $lanes u_lane2] west_left south_bottom west_right south_top
lassign [dict get $lanes u_lane3] east_left - east_right -
lassign [dict get $lanes u_lane0] - north_bottom - -

set foot [expr {$south_bottom + ($east_left - $west_right)}]

# name, direction of the cut line, its position, its span, the layers it counts
set cuts [list \
    "channel foot"               horizontal $foot [list $west_right $east_left] {Metal2 Metal4 TopMetal1} \
    "horizontal channel, west"   vertical   [expr {($west_left + $west_right) / 2}] [list $south_top $north_bottom] {Metal3 Metal5} \
    "horizontal channel, east"   vertical   [expr {($east_left + $east_right) / 2}] [list $south_top $north_bottom] {Metal3 Metal5} \
    "TopMetal1 over u_lane2"     horizontal [expr {($south_bottom + $south_top) / 2}] [list $west_left $west_right] {TopMetal1} \
    "TopMetal1 over u_lane3"     horizontal [expr {($south_bottom + $south_top) / 2}] [list $east_left $east_right] {TopMetal1}]

# Tracks of a layer across a cut, less those that supply straps and lane
# pins on the same layer cover, and less the global router's adjustment.
proc usable_tracks {layer direction position span} {
    lassign $span low high
    set pitch [expr {$direction eq "horizontal" ? [$layer getPitchX] : [$layer getPitchY]}]
    set covered {}
    foreach net [list [$::block findNet VDD] [$::block findNet VSS]] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[$layer getName] eq "TopMetal1"} {
        foreach name $::lane_names {
            set lane [$::block findInst $name]
            foreach span [lane_strap_spans $lane] {
                lassign $span x1 x2
                lappend covered [list [expr {round($x1 * $::dbu)}] [[$lane getBBox] yMin] [expr {round($x2 * $::dbu)}] [[$lane getBBox] yMax]]
            }
        }
    }
    set blocked 0
    set intervals {}
    foreach box $covered {
        lassign $box x1 y1 x2 y2
        if {$direction eq "horizontal" && $y1 <= $position && $position <= $y2} { lappend intervals [list [expr {max($x1, $low)}] [expr {min($x2, $high)}]] }
        if {$direction eq "vertical"   && $x1 <= $position && $position <= $x2} { lappend intervals [list [expr {max($y1, $low)}] [expr {min($y2, $high)}]] }
    }
    set edge $low
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval a b
        if {$b <= $edge} continue
        set blocked [expr {$blocked + $b - max($a, $edge)}]
        set edge $b
    }
    set adjustment 0.0
    if {[dict exists $::layer_adjustments [$layer getName]]} { set adjustment [dict get $::layer_adjustments [$layer getName]] }
    expr {int(floor(($high - $low - $blocked) / double($pitch) * (1.0 - $adjustment)))}
}

proc crossing_nets {layer direction position span} {
    lassign $span low high
    set count 0
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            if {[$guide getLayer] ne $layer} continue
            set box [$guide getBox]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            if {$direction eq "horizontal" && $y1 < $position && $position < $y2 && $x2 > $low && $x1 < $high} { incr count; break }
            if {$direction eq "vertical"   && $x1 < $position && $position < $x2 && $y2 > $low && $y1 < $high} { incr count; break }
        }
    }
    return $count
}

set report [open $build_dir/reports/congestion.rpt w]
puts $report [format "%-26s %-10s %6s %7s %6s %9s" cut layer wires usable share overflow]
foreach {name direction position span layers} $cuts {
    foreach layer_name $layers {
        set layer  [$tech findLayer $layer_name]
        set wires  [crossing_nets $layer $direction $position $span]
        set usable [usable_tracks $layer $direction $position $span]
        set share  [expr {$usable > 0 ? 100.0 * $wires / $usable : 0.0}]
        puts $report [format "%-26s %-10s %6d %7d %5.1f%% %9d" $name $layer_name $wires $usable $share [expr {max(0, $wires - $usable)}]]
    }
}
set north_wires 0
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] in {u_lane0 u_lane1} && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { incr north_wires; break }
    }
}
puts $report "nets to the north lanes: $north_wires"
close $report
puts [exec cat $build_dir/reports/congestion.rpt]
