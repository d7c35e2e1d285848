# =============================================================================
# netlist.tcl : changed cones brought into the released top
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set ::clock_tree_built 1
load_stage $eco_start

set block [ord::get_db_block]
set db    [ord::get_db]
remove_fillers

# -------------------------------------------------------------------- edits
# The edit list comes from the comparison of the released netlist with the
# patched RTL's synthesis. New flip-flops take the scan twin of the master
# that synthesis chose, as the flow's scan swap gives every flip-flop.
set touched {}
set added   {}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "edit names net $name, which the database does not have" }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "edit names cell $name, which the database does not have" }
    return $inst
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched [$net getName]
}

# A new flip-flop takes its neighbour's clock leaf net, or, where that leaf
# buffer already drives the library's fanout limit, the leaf of the same
# clock with room to spare whose buffer is nearest the neighbour.
proc sinks {net} {
    llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

proc leaf_for {neighbour} {
    set net [[$neighbour findITerm CLK] getNet]
    if {[sinks $net] < $::eco_clock_fanout} { return $net }
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
        error "[$neighbour getName] is clocked by [$net getName], which is no leaf of the tree"
    }
    set box [$neighbour getBBox]
    set best "NULL"
    set best_distance Inf
    foreach candidate [[ord::get_db_block] getNets] {
        if {![string match "clknet_leaf_*_$root" [$candidate getName]]} continue
        if {[sinks $candidate] >= $::eco_clock_fanout} continue
        foreach iterm [$candidate getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [[$iterm getInst] getBBox]
            set distance [expr {abs([$driver xMin] - [$box xMin]) + abs([$driver yMin] - [$box yMin])}]
            if {$distance < $best_distance} { set best $candidate; set best_distance $distance }
        }
    }
    if {$best eq "NULL"} { error "no leaf of $root has room for another flip-flop" }
    return $best
}

set file [open $eco_edits]
set edits [split [string trim [read $file]] \n]
close $file

foreach edit $edits {
    set fields [split $edit \t]
    switch -- [lindex $fields 0] {
        add_net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        add_inst {
            lassign $fields kind name master
            if {[regexp {^sg13g2_(dfrbpq?_[12])$} $master -> flop]} { set master sg13g2_s$flop }
            set found [$db findMaster $master]
            if {$found eq "NULL"} { error "no master $master" }
            odb::dbInst_create $block $found $name
            lappend added $name
        }
        connect {
            lassign $fields kind name pin net
            attach [find_inst $name] $pin [find_net $net]
        }
        clock {
            lassign $fields kind name pin neighbour
            attach [find_inst $name] $pin [leaf_for [find_inst $neighbour]]
            dict set neighbour_of $name $neighbour
        }
        near {
            lassign $fields kind name pin
            dict set alternatives "$name $pin" [lrange $fields 3 end]
        }
        remove_inst {
            set inst [find_inst [lindex $fields 1]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} { lappend touched [[$iterm getNet] getName] }
            }
            odb::dbInst_destroy $inst
        }
        default { error "unread edit: $edit" }
    }
}

# -------------------------------------------------------------------- scan
# Each new flip-flop joins the chain of its clock just ahead of the
# neighbour whose clock it shares, and takes that neighbour's scan enable.
foreach name $added {
    set inst [find_inst $name]
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
    set neighbour [find_inst [dict get $neighbour_of $name]]
    set scan_in [$neighbour findITerm SCD]
    set q [$inst findITerm Q]
    attach $inst SCD [$scan_in getNet]
    attach $inst SCE [[$neighbour findITerm SCE] getNet]
    attach $neighbour SCD [$q getNet]
    puts "scan: $name joins the chain ahead of [$neighbour getName]"
}

# -------------------------------------------------------------------- sweep
# Gates that the edits left driving no pin or port go, with the repair
# buffers and antenna diodes on their nets, and so on back through their
# inputs. Only drivers of nets that the edits touched are looked at, so
# cells that were unloaded before the ECO stay.
proc live_net {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^sg13g2_antennanp} [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    if {[regexp {^sg13g2_(s?df|dl[hl]|slgcp|fill|decap|antennanp)} [$master getName]]} { return 0 }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [live_net $net]} { return 0 }
    }
    return $outputs
}

set removed {}
set frontier [lsort -unique $touched]
while {[llength $frontier]} {
    set next {}
    foreach name $frontier {
        set net [$block findNet $name]
        if {$net eq "NULL" || [live_net $net]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [removable $inst]} {
                foreach input [$inst getITerms] {
                    if {[$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} { lappend next [[$input getNet] getName] }
                }
                lappend removed [$inst getName]
                odb::dbInst_destroy $inst
                break
            }
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && ![live_net $net]} {
            foreach iterm [$net getITerms] {
                set diode [$iterm getInst]
                if {[regexp {^sg13g2_antennanp} [[$diode getMaster] getName]]} {
                    lappend removed [$diode getName]
                    odb::dbInst_destroy $diode
                }
            }
        }
    }
    lappend touched {*}$next
    set frontier [lsort -unique $next]
}

foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
global_connect

# -------------------------------------------------------------------- record
# The cells that the ECO adds and removes, and the nets whose pins changed,
# for the later steps and the frozen check's exceptions.
set touched [lsort -unique [lmap name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { set name } else continue
}]]
set file [open $build_dir/eco_changes.tcl w]
puts $file "set eco_added   {[lsort $added]}"
puts $file "set eco_removed {[lsort $removed]}"
puts $file "set eco_touched {$touched}"
puts $file "set eco_neighbour {[expr {[info exists neighbour_of] ? $neighbour_of : {}}]}"
puts $file "set eco_alternatives {[expr {[info exists alternatives] ? $alternatives : {}}]}"
close $file
puts "ECO netlist: [llength $added] cells added, [llength $removed] removed, [llength $touched] nets touched"
puts "removed: [lsort $removed]"

check_supplies
save_stage eco_1_netlist
