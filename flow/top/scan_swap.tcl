# =============================================================================
# scan_swap.tcl : plain flip-flops replaced by scan flip-flops
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
# A build with spares takes the floorplan from the spare stage.
set start 1_floorplan
if {[info exists ::env(TOP_SPARES)] && $::env(TOP_SPARES) ne ""} { set start 1_spares }
load_stage $build_dir/$start.odb

# -------------------------------------------------------------------- swap
# Each flip-flop of the kit has a scan twin with the same pins plus SCD and
# SCE, named with an added s. The twin takes the flip-flop's name, place and
# nets, so that sign-off pairs it with the source. The scan enable goes to
# every SCE now. Until the chains are stitched after global placement, each
# SCD holds its own flip-flop's Q, so that no input floats.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> flop]} continue
    set twin [$db findMaster sg13g2_s$flop]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_en
    set q [$scan findITerm Q]
    if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block ${name}_q] }
    [$scan findITerm SCD] connect [$q getNet]
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr swapped
}
global_connect

# -------------------------------------------------------------------- checks
set plain [lmap inst [$block getInsts] {
    if {[regexp {^sg13g2_dfrbpq?_[12]$} [[$inst getMaster] getName]]} { $inst getName } else continue
}]
if {[llength $plain]} { error "flip-flops left without scan: [lrange $plain 0 9]" }
check_supplies
puts "scan swap: $swapped flip-flops"

save_stage 2_scan_swap
