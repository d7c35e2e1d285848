# =============================================================================
# spares.tcl : spare clusters along the band and at the channel's mouth
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] ../spare/spare_cells.tcl]
set_thread_count $thread_count
load_stage $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc to_dbu {value} { expr {round($value * $::dbu)} }

# -------------------------------------------------------------------- floorplan by query
set area [$block getCoreArea]
set core [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
lassign $core core_x0 core_y0 core_x1 core_y1

set lane_boxes [lmap name $lane_names { box_of [$block findInst $name] }]
set channel_x0 [tcl::mathfunc::min {*}[lmap box $lane_boxes { lindex $box 2 }]]
set channel_x1 [tcl::mathfunc::max {*}[lmap box $lane_boxes { lindex $box 0 }]]
set band_top   [tcl::mathfunc::min {*}[lmap box $lane_boxes { lindex $box 1 }]]
set channel_y0 [tcl::mathfunc::min {*}[lmap box $lane_boxes { lindex $box 3 }]]
set channel_y1 [tcl::mathfunc::max {*}[lmap box $lane_boxes { lindex $box 1 }]]
set west_x     [tcl::mathfunc::min {*}[lmap box $lane_boxes { lindex $box 0 }]]

set srams [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_names} { set inst } else continue
}]
proc sram_box {master_name} {
    foreach inst $::srams {
        if {[[$inst getMaster] getName] eq $master_name} { return [box_of $inst] }
    }
    error "no $master_name for the spares"
}
set profile_box [sram_box RM_IHPSG13_1P_256x64_c2_bm_bist]

# middle of the span of the pins that match
proc pins_x {patterns} {
    set xs {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    if {![llength $xs]} { error "no pin of $patterns for the spares" }
    expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}
}

# -------------------------------------------------------------------- keep-outs
# No spare in the keep-out, an SRAM's halo, the vertical channel and the
# clock trunk at its foot, or the horizontal channel past its west mouth.
# Registers may stand anywhere else in the band, the clock trunk's margin
# included, so only the SRAM halos are left out of the rows to cover.
set halo [to_dbu $sram_halo]
set no_cells {}
foreach inst $srams {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend no_cells [list [expr {$x0 - $halo}] $core_y0 [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set blocked [concat [list [keepout_box]] $no_cells]
set trunk_margin [to_dbu $spare_trunk_margin]
lappend blocked [list [expr {$channel_x0 - $trunk_margin}] $core_y0 [expr {$channel_x1 + $trunk_margin}] $core_y1]
set mouth_x1 [expr {$west_x + [to_dbu $channel_mouth]}]
lappend blocked [list $mouth_x1 $channel_y0 $core_x1 $channel_y1]

# -------------------------------------------------------------------- sites
# The clusters of the AHB bridge and register file, whose flip-flops lie at
# the bus pins and at the road profile SRAM's east end, take hclk, and the
# TAP's, east of the channel's foot, takes tck. Others follow on clk until
# every row of the band and the mouth is within reach.
set band  [list $core_x0 $core_y0 $core_x1 $band_top]
set mouth [list $west_x $channel_y0 $mouth_x1 $channel_y1]
set band_y [expr {($core_y0 + $band_top) / 2}]
set mouth_y [expr {($channel_y0 + $channel_y1) / 2}]
set anchors [list \
    bridge    hclk [pins_x {ahb_* hclk hresetn}] $band_y \
    registers hclk [expr {[lindex $profile_box 2] + $halo + [to_dbu $spare_anchor_gap]}] $band_y \
    tap       tck  [expr {$channel_x1 + $trunk_margin + [to_dbu $spare_anchor_gap]}] $band_y]

proc json_boxes {boxes} {
    return "\[[join [lmap box $boxes {string cat "\[" [join $box ,] "\]"}] ,]\]"
}
proc json_anchors {anchors} {
    set items {}
    foreach {name clock x y} $anchors {
        lappend items [format {{"name": "%s", "clock": "%s", "point": [%d, %d]}} $name $clock $x $y]
    }
    return "\[[join $items ,]\]"
}

lassign [spare_footprint $spare_cluster_cells] cluster_width cluster_rows
lassign $spare_sampling step sampled_rows
set site [[lindex [$block getRows] 0] getSite]
set rows [lmap row [$block getRows] { box_of $row }]
file mkdir $build_dir/spares
set spec [open $build_dir/spares/sites_in.json w]
puts $spec [format {{"dbu": %d, "site_width": %d, "row_height": %d, "candidate_step": %d, "candidate_rows": 1, "spacing": %d,
 "rows": %s, "no_cells": %s, "blocked": %s, "regions": [
  {"name": "band", "kind": "cluster", "radius": %d, "demand_step": %d, "demand_rows": %d, "width": %d, "rows": %d, "clock": "clk", "order": "sweep", "boxes": %s, "anchors": %s},
  {"name": "mouth", "kind": "cluster", "radius": %d, "demand_step": %d, "demand_rows": %d, "width": %d, "rows": %d, "clock": "clk", "order": "sweep", "boxes": %s}]}} \
    $dbu [$site getWidth] [$site getHeight] [to_dbu $spare_candidate_step] [to_dbu $spare_spacing] \
    [json_boxes $rows] [json_boxes $no_cells] [json_boxes $blocked] \
    [to_dbu $spare_reach] [to_dbu $step] $sampled_rows $cluster_width $cluster_rows [json_boxes [list $band]] [json_anchors $anchors] \
    [to_dbu $spare_reach] [to_dbu $step] $sampled_rows $cluster_width $cluster_rows [json_boxes [list $mouth]]]
close $spec
puts [exec python3 [file join [file dirname [info script]] ../spare/spare_sites.py] \
    $build_dir/spares/sites_in.json $build_dir/spares/sites.txt]

# -------------------------------------------------------------------- spares
set file [open $build_dir/spares/sites.txt]
set sites [lmap line [split [string trim [read $file]] \n] {
    lassign $line kind name clock x y
    dict create kind $kind name $name clock $clock x $x y $y
}]
close $file

set index 0
foreach site $sites {
    set clock [[$block findBTerm [dict get $site clock]] getNet]
    place_spares spare_c$index $spare_cluster_cells $spare_cluster_ties [dict get $site x] [dict get $site y] $clock
    puts [format "spare_c%d: %s, %s, at %.2f %.2f um" $index [dict get $site name] [dict get $site clock] \
        [expr {[dict get $site x] / double($dbu)}] [expr {[dict get $site y] / double($dbu)}]]
    incr index
}

# -------------------------------------------------------------------- checks and report
set function_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match spare_* [$inst getName]]} {
        set function_area [expr {$function_area + [$master getWidth] * double([$master getHeight])}]
    }
}
set spare_total [expr {$index * [spare_area $spare_cluster_cells]}]
set scale [expr {double($dbu) ** 2}]
puts [format "spares: %d clusters, %.0f um2 after the scan swap, %.2f%% of the synthesized cells' %.0f um2" \
    $index [expr {$spare_total / $scale}] [expr {100 * $spare_total / $function_area}] [expr {$function_area / $scale}]]
global_connect
check_macros
check_supplies

save_stage 1_spares
