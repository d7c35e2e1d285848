# ==============================================================================
# 2_scan_swap.tcl    Plain flops to scan flops, before the grid
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# A build with spares takes the floorplan from the spare stage.
set start 1_floorplan
if {[info exists ::env(LANE_SPARES)] && $::env(LANE_SPARES) ne ""} {
    set start 1_spares
}
open_stage $start
set block [ord::get_db_block]
set db [ord::get_db]

# The scan enable reaches every scan flop. Scan data pins stay open until
# the chains are stitched by location after global placement.
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
}

# The scan twin keeps the flop's name and every connection, so the register
# still pairs with the RTL. Its master's pins differ, so a new instance takes
# the place of the old one, and the place of a flop already fixed there.
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    set name [$inst getName]
    set master [$db findMaster [dict get $scan_masters [[$inst getMaster] getName]]]
    set twin [odb::dbInst_create $block $master "${name}.scan_twin"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $enable
    if {[$inst isPlaced]} {
        $twin setOrient [$inst getOrient]
        $twin setLocation {*}[$inst getLocation]
        $twin setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $twin rename $name
}
puts "Scan swap: [llength $flops] flops replaced by scan flops"

set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCE] eq "NULL"} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "stage stopped: flops without a scan twin: [lrange $plain 0 9]"
}

read_constraints constraints/fse_lane.func.sdc
check_constraints

save_stage 2_scan_swap
