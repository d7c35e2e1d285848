# ==============================================================================
# route.tcl    Changed nets routed with every other wire held
# ==============================================================================

# The router on a routed database moves neighbouring wires and clock trunks
# whatever their wire type, so this session starts from the patched DEF,
# makes every other net special wiring with its shapes unchanged, and routes
# the changed nets on Metal1 to Metal4 alone.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
foreach lef $::env(ECO2_LEFS) {
    read_lef $lef
}
read_def $eco2_dir/eco2_1_netlist.def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Names read from a DEF keep their escapes, so nets are matched without them.
set file [open $eco2_dir/reroute.txt]
set reroute [split [string trim [read $file]] \n]
close $file
proc changed_net {net} {
    expr {[lsearch -exact $::reroute [string map {\\ {}} [$net getName]]] >= 0}
}

# ------------------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------------------

# A via whose layers include a held one stays, and the changed net is joined
# to it on Metal4 through a pin over its Metal4 enclosure.
proc held_via {via} {
    foreach box [$via getBoxes] {
        if {[lsearch -exact $::eco2_held_layers [[$box getTechLayer] getName]] >= 0} { return 1 }
    }
    return 0
}

proc via_boxes {shape} {
    if {[$shape getTechVia] ne "NULL"} {
        return [[$shape getTechVia] getBoxes]
    }
    return [[$shape getVia] getBoxes]
}

set held_nets 0
set joins 0
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set changed [changed_net $net]
    if {!$changed} {
        set swire [odb::dbSWire_create $net ROUTED]
    }
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            if {$changed} {
                if {![held_via $via]} continue
                foreach box [via_boxes $shape] {
                    set layer [$box getTechLayer]
                    if {[$layer getName] ne "Metal4"} continue
                    set pin [odb::dbBTerm_create $net "eco2_join_[incr joins]"]
                    set bpin [odb::dbBPin_create $pin]
                    odb::dbBox_create $bpin $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
                    $bpin setPlacementStatus FIRM
                }
            } elseif {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
        } elseif {!$changed} {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    if {!$changed} {
        $net setSpecial
        incr held_nets
    }
}
puts "Held as special wiring: $held_nets nets; joins to held vias: $joins"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

lassign $eco2_route_layers bottom top
set_routing_layers -signal $bottom-$top
global_route -allow_congestion -verbose
set drc_report $eco2_dir/route_drc.rpt
file delete -force $drc_report
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report -verbose 1

set violations [check_antennas -report_file $eco2_dir/route_antennas.txt]
puts "Antenna check: $violations changed nets break the rule"
set markers 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "Router check: $markers markers left"

# Only the changed nets' wiring leaves this session. The held shapes go
# first, since a patch of odd width cannot be written as special wiring.
foreach net [$block getNets] {
    if {![changed_net $net]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
write_def $eco2_dir/eco2_2_route.def
if {$markers || $violations} {
    error "stage stopped: the changed nets left $markers router markers and $violations antenna faults"
}
