# =============================================================================
# fill_zones.tcl : top wiring against the lanes' fill zones, fill plan
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $build_dir/final.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set layers {TopMetal1 TopMetal2}

# -------------------------------------------------------------------- zones
# Each lane's fill zones and its hole, in the die's frame: the TopMetal1
# obstructions of its abstract, and the TopMetal2 zones of its fill plan,
# which the abstract leaves out. Every top wire on those layers must stay
# a routing space clear of them, since the lane's fill inside a zone keeps
# only the rest of the fill space from the zone's edge.
set lane_plan [file join [file dirname $lane_views] fill_plan.json]
set file [open $lane_plan]
set text [read $file]
close $file
regexp {"TopMetal2":\s*(\[[^\}]*)} $text -> listed
set plan_zones [regexp -all -inline {\[[-0-9., ]+\]} $listed]
if {![llength $plan_zones]} { error "$lane_plan has no TopMetal2 zones" }

set zones {}
set scale [$block getDbUnitsPerMicron]
foreach name $lane_names {
    set lane [$block findInst $name]
    set transform [$lane getTransform]
    set boxes {}
    foreach box [[$lane getMaster] getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} continue
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach zone $plan_zones {
        lappend boxes [list TopMetal2 {*}[lmap value [string map {[ "" ] "" , ""} $zone] { expr {round($value * $scale)} }]]
    }
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set rect [odb::Rect]
        $rect init $x0 $y0 $x1 $y1
        $transform apply $rect
        lappend zones [list $name $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
}

proc clear_of_zones {kind net layer x0 y0 x1 y1} {
    global zones faults
    set space [[[ord::get_db_tech] findLayer $layer] getSpacing]
    foreach zone $zones {
        lassign $zone lane zone_layer zx0 zy0 zx1 zy1
        if {$zone_layer ne $layer} continue
        if {$x0 - $space < $zx1 && $zx0 < $x1 + $space && $y0 - $space < $zy1 && $zy0 < $y1 + $space} {
            lappend faults [format "%s %s on %s at (%.3f %.3f) (%.3f %.3f) within a routing space of %s's zone (%.3f %.3f) (%.3f %.3f)" \
                $kind $net $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { to_microns $value }] \
                $lane {*}[lmap value [list $zx0 $zy0 $zx1 $zy1] { to_microns $value }]]
        }
    }
}

# -------------------------------------------------------------------- check
set faults {}
set special 0
set signal 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} continue
            incr special
            clear_of_zones "special wire" [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $layers} continue
            incr signal
            clear_of_zones "signal wire" [$net getName] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            continue
        }
        # via: each cut and enclosure, placed at the via's origin
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lassign [$shape getViaXY] dx dy
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $layers} continue
            incr signal
            clear_of_zones "signal via" [$net getName] [$layer getName] \
                [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
        }
    }
}
if {[llength $faults]} {
    error "the top's wiring comes within a routing space of the lanes' fill zones, [llength $faults] shapes:\n  [join [lrange $faults 0 19] "\n  "]"
}
puts "fill zones: $special special and $signal signal shapes on [join $layers { and }] clear of [llength $zones] lane zones and holes"

# -------------------------------------------------------------------- plan
# The top fills its own area on every layer below TopMetal1. The lanes keep
# their own layers to themselves, and the keep-out takes no fill below
# TopMetal2. TopMetal1 and TopMetal2 are dense enough without top fill
# (the lanes' fill and the top's straps), and fill would take TopMetal2
# close to its 70% maximum.
set keepout [lmap value [keepout_box] { format %.3f [to_microns $value] }]
set file [open $build_dir/fill_plan.json w]
puts $file "{\"keepouts\": \[\[[join $keepout {, }]\]\], \"unfilled\": \[\"TopMetal1\", \"TopMetal2\"\]}"
close $file
puts "fill plan: $build_dir/fill_plan.json, keep-out $keepout"
