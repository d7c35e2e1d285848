# =============================================================================
# place.tcl : new cells placed beside the cells they connect
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set ::clock_tree_built 1
load_stage $build_dir/eco_1_netlist.odb
source $build_dir/eco_changes.tcl

set block [ord::get_db_block]

# -------------------------------------------------------------------- seeds
# A new flip-flop starts on the register of its own clock whose chain place
# it took, so that a synchronizer's stages sit together. A new gate starts
# at the mean of the placed cells and ports on its signal nets, leaving out
# clock, scan and supply nets, which span the band. Gates that feed only
# new gates are seeded in later rounds.
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc seed {inst placed} {
    global eco_neighbour
    if {[dict exists $eco_neighbour [$inst getName]]} {
        return [center [[ord::get_db_block] findInst [dict get $eco_neighbour [$inst getName]]]]
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK SCD SCE} || [$iterm isClocked]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
            lassign [center $cell] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc seed_all {names} {
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getName] ni $names && [$inst isPlaced]} { dict set placed [$inst getName] 1 }
    }
    set waiting $names
    for {set round 0} {$round < 10 && [llength $waiting]} {incr round} {
        set next {}
        foreach name $waiting {
            set inst [[ord::get_db_block] findInst $name]
            set location [seed $inst $placed]
            if {![llength $location]} { lappend next $name; continue }
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
            dict set placed $name 1
        }
        set waiting $next
    }
    if {[llength $waiting]} { error "no placed neighbour for: $waiting" }
}
seed_all $eco_added

# -------------------------------------------------------------------- copies
# Where the signal that a new gate reads also has buffered copies, the gate
# takes the copy whose driver is nearest, so that no long branch joins a
# net that repair had split. The gates are then seeded again.
proc driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

dict for {key others} $eco_alternatives {
    lassign $key name pin
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [center [$block findInst $name]] x y
    set best [$iterm getNet]
    lassign [driver_center $best] bx by
    set best_distance [expr {abs($bx - $x) + abs($by - $y)}]
    foreach other $others {
        set net [$block findNet $other]
        if {$net eq "NULL"} continue
        lassign [driver_center $net] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    if {$best ne [$iterm getNet]} {
        lappend eco_touched [[$iterm getNet] getName] [$best getName]
        $iterm disconnect
        $iterm connect $best
        puts "copy: $name/$pin reads [$best getName]"
    }
}
seed_all $eco_added

# -------------------------------------------------------------------- legalize
# Every released cell is locked while the new ones are legalized, so that
# only new cells move; each then gets its own status back.
proc legalize_new {names} {
    set status {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getName] in $names} continue
        dict set status [$inst getName] [$inst getPlacementStatus]
        if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    dict for {name value} $status { [[ord::get_db_block] findInst $name] setPlacementStatus $value }
}
legalize_new $eco_added
check_placement -verbose

foreach name $eco_added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "placed %-40s %-22s at %.2f %.2f" $name [[$inst getMaster] getName] [to_microns $x] [to_microns $y]]
}

set file [open $build_dir/eco_changes.tcl a]
puts $file "set eco_touched {[lsort -unique $eco_touched]}"
close $file

save_stage eco_2_place
