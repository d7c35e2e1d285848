# ==============================================================================
# spares.tcl    Spare clusters and state-unit gate groups at fixed sites
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] ../spare/spare_cells.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Floorplan by query
# ------------------------------------------------------------------------------

set core [box_of [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [box_of [$inst getBBox]]
    }
}
set banks [lsort -integer -index 1 [lmap cell [get_cells -hierarchical -filter "ref_name == $cost_bank_master"] {
    box_of [[sta::sta_to_db_inst $cell] getBBox]
}]]
set trace [box_of [[sta::sta_to_db_inst [get_cells -hierarchical -filter "ref_name == $trace_master"]] getBBox]]
lassign $banks bank1 bank0
set halo [microns $sram_halo]
set sram_east [expr {[tcl::mathfunc::max {*}[lmap box $srams {lindex $box 2}]] + $halo}]

# The logic column lies east of the SRAMs, the cost band between the two
# banks and the port band below the traceback SRAM.
set logic_column [list $sram_east $core_y0 $core_x1 $core_y1]
set cost_band    [list $core_x0 [expr {[lindex $bank1 3] + $halo}] $sram_east [expr {[lindex $bank0 1] - $halo}]]
set port_band    [list $core_x0 $core_y0 $sram_east [expr {[lindex $trace 1] - $halo}]]

# The state units read both banks, so they lie about the span of the banks,
# in the logic column and the cost band's east end.
lassign [lmap margin $spare_state_margins {microns $margin}] west east south north
set state_area [list [expr {[lindex $bank1 2] - $west}] [expr {[lindex $bank1 1] - $south}] \
    [expr {$core_x1 - $east}] [expr {[lindex $bank0 3] - $north}]]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Rows are already cut at the SRAM halos and the hole. The rows under the
# signal pins stay free for their access.
set pin_xs {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        lappend pin_xs [[$bpin getBBox] xMin] [[$bpin getBBox] xMax]
    }
}
set pin_access [list [expr {[tcl::mathfunc::min {*}$pin_xs] - [microns $spare_pin_margin]}] 0 \
    [expr {[tcl::mathfunc::max {*}$pin_xs] + [microns $spare_pin_margin]}] [microns $spare_pin_depth]]
set blocked [list $pin_access [hole_box $hole_halo] {*}[lmap box $srams {grow_box $box $halo}]]

# ------------------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------------------

set site [[lindex [$block getRows] 0] getSite]
set rows [lmap row [$block getRows] {box_of [$row getBBox]}]
lassign [spare_footprint $spare_cluster_cells] cluster_width cluster_rows
lassign [spare_footprint $spare_group_cells] group_width group_rows

proc json_boxes {boxes} {
    return "\[[join [lmap box $boxes {string cat "\[" [join $box ,] "\]"}] ,]\]"
}

file mkdir $build_dir/spares
set spec [open $build_dir/spares/sites_in.json w]
proc region_json {name kind reach sampling footprint boxes} {
    lassign $sampling step rows
    lassign $footprint width height
    format {{"name": "%s", "kind": "%s", "radius": %d, "demand_step": %d, "demand_rows": %d, "width": %d, "rows": %d, "clock": "clk", "boxes": %s}} \
        $name $kind [microns $reach] [microns $step] $rows $width $height [json_boxes $boxes]
}
puts $spec [format {{"dbu": %d, "site_width": %d, "row_height": %d, "candidate_step": %d, "candidate_rows": %d, "spacing": %d,
 "rows": %s, "no_cells": [], "blocked": %s, "regions": [%s, %s]}} \
    [$block getDbUnitsPerMicron] [$site getWidth] [$site getHeight] \
    [microns $spare_candidate_step] $spare_candidate_rows [microns $spare_spacing] \
    [json_boxes $rows] [json_boxes $blocked] \
    [region_json clusters cluster $spare_cluster_reach $spare_cluster_sampling [list $cluster_width $cluster_rows] \
        [list $logic_column $cost_band $port_band]] \
    [region_json state_units group $spare_group_reach $spare_group_sampling [list $group_width $group_rows] \
        [list $state_area]]]
close $spec
puts [exec python3 [file join [file dirname [info script]] ../spare/spare_sites.py] \
    $build_dir/spares/sites_in.json $build_dir/spares/sites.txt]

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

set file [open $build_dir/spares/sites.txt]
set sites [lmap line [split [string trim [read $file]] \n] {
    lassign $line kind name clock x y
    dict create kind $kind name $name clock $clock x $x y $y
}]
close $file

set clock [[$block findBTerm clk] getNet]
set clusters 0
set groups 0
foreach site $sites {
    set x [dict get $site x]
    set y [dict get $site y]
    if {[dict get $site kind] eq "cluster"} {
        place_spares spare_c$clusters $spare_cluster_cells $spare_cluster_ties $x $y $clock
        incr clusters
    } else {
        place_spares spare_g$groups $spare_group_cells $spare_group_ties $x $y NULL
        incr groups
    }
}

# ------------------------------------------------------------------------------
# Checks and report
# ------------------------------------------------------------------------------

set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set function_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match spare_* [$inst getName]]} {
        set function_area [expr {$function_area + [$master getWidth] * double([$master getHeight])}]
    }
}
set spare_total [expr {$clusters * [spare_area $spare_cluster_cells] + $groups * [spare_area $spare_group_cells]}]
puts [format "Spares: %d clusters and %d gate groups, %.0f um2 after the scan swap, %.2f%% of the synthesized cells' %.0f um2" \
    $clusters $groups [expr {$spare_total / $scale}] [expr {100 * $spare_total / $function_area}] [expr {$function_area / $scale}]]

check_macros

save_stage 1_spares
