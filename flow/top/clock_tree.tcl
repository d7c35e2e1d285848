# =============================================================================
# clock_tree.tcl : lane clock trunk, top clock trees and timing repair
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
load_stage $build_dir/6_place.odb
apply_routing_settings
file mkdir $build_dir/reports

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc dbu {value}     { expr {round($value * $::dbu)} }

# -------------------------------------------------------------------- trunk geometry
# The lanes' clock pins lie on their south edges next to the vertical
# channel, two at the top of the band and two at the top of the horizontal
# channel. The trunk runs up the channel's centre line from the clock pin.
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set lane_pins  {}
foreach name $lane_names {
    set iterm [[$block findInst $name] findITerm clk]
    if {[$iterm getNet] ne $clock_net} { error "$name/clk is not on the core clock" }
    lappend lane_pins $iterm
}

set lane_boxes   [lmap name $lane_names { box_of [$block findInst $name] }]
set west_right   [tcl::mathfunc::min {*}[lmap box $lane_boxes { lindex $box 2 }]]
set east_left    [tcl::mathfunc::max {*}[lmap box $lane_boxes { lindex $box 0 }]]
set trunk_x      [microns [expr {($west_right + $east_left) / 2}]]
set pin_rows     [lsort -real -unique [lmap iterm $lane_pins { microns [[$iterm getBBox] yMin] }]]
if {[llength $pin_rows] != 2} { error "the lanes' clock pins are not in two rows: $pin_rows" }
lassign $pin_rows south_row north_row

foreach library [$db getLibs] {
    if {[set site [$library findSite $site_name]] ne "NULL"} break
}
set row_height  [microns [$site getHeight]]
set site_width  [microns [$site getWidth]]
set core_left   [microns [[$block getCoreArea] xMin]]
set core_bottom [microns [[$block getCoreArea] yMin]]
set port_box   [box_of [lindex [$clock_port getBPins] 0]]
set root_x     [microns [expr {([lindex $port_box 0] + [lindex $port_box 2]) / 2}]]

# Each tap stands two rows below its pin row, the fork halfway between them.
set south_tap_y [expr {$south_row - 2 * $row_height}]
set north_tap_y [expr {$north_row - 2 * $row_height}]
set fork_y      [expr {($south_tap_y + $north_tap_y) / 2}]
set root_y      [expr {$core_bottom + $row_height}]

# -------------------------------------------------------------------- trunk
# Cells and nets are made by hand. Once the trunk is balanced they are kept
# from the repairs, which would otherwise buffer it again. Each cell stands
# on a legal site next to its point, centred on the trunk.
proc trunk_cell {name master x y} {
    set master [$::db findMaster $master]
    set inst [odb::dbInst_create $::block $master $name]
    set x [expr {$x - [microns [$master getWidth]] / 2}]
    set x [expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}]
    set y [expr {$::core_bottom + round(($y - $::core_bottom) / $::row_height) * $::row_height}]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == [dbu $y] && [$box xMin] <= [dbu $x] && [dbu $x] < [$box xMax]} { $inst setOrient [$row getOrient] }
    }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    return $inst
}

# A net named like the cell that drives it breaks the parasitics: a SPEF node
# such as clock_trunk_0:24 then reads as pin 24 of that cell.
proc trunk_net {name} {
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    return $net
}

# stops from y1 to y2 in equal steps of at most trunk_segment, y1 left out
proc stops {y1 y2} {
    set count [expr {max(1, int(ceil(abs($y2 - $y1) / $::trunk_segment - 1e-9)))}]
    set ys {}
    for {set step 1} {$step <= $count} {incr step} {
        lappend ys [expr {$y1 + ($y2 - $y1) * $step / double($count)}]
    }
    return $ys
}

# a cell at each stop, driven from net; returns the last cell's output net
proc chain {net ys name master} {
    set index 0
    foreach y $ys {
        set inst [trunk_cell ${name}_$index $master $::trunk_x $y]
        [$inst findITerm A] connect $net
        set net [trunk_net ${name}_$index]
        [$inst findITerm X] connect $net
        lappend ::trunk_cells $inst
        lappend ::trunk_nets $net
        incr index
    }
    return $net
}

set trunk_cells {}
set trunk_nets  {}
set root [trunk_cell clock_trunk_root $trunk_cell $root_x $root_y]
set net  [trunk_net clock_trunk_root]
[$root findITerm X] connect $net
lappend trunk_cells $root
lappend trunk_nets $net
set fork [chain $net [stops $root_y $fork_y] clock_trunk $trunk_cell]
set ends(south) [chain $fork [lrange [stops $fork_y $south_tap_y] 0 end-1] clock_trunk_south $trunk_cell]
set ends(north) [chain $fork [lrange [stops $fork_y $north_tap_y] 0 end-1] clock_trunk_north $trunk_cell]

foreach {side tap_y lanes} [list south $south_tap_y {u_lane2 u_lane3} north $north_tap_y {u_lane0 u_lane1}] {
    set tap [trunk_cell clock_tap_$side $tap_cell $trunk_x $tap_y]
    [$tap findITerm A] connect $ends($side)
    set net [trunk_net clock_lanes_$side]
    [$tap findITerm X] connect $net
    foreach name $lanes {
        set iterm [[$block findInst $name] findITerm clk]
        $iterm disconnect
        $iterm connect $net
    }
    lappend trunk_cells $tap
    lappend trunk_nets $net
}

# The vertical channel's blockage opens exactly where the trunk's cells
# stand, and nowhere else.
set channel [list $west_right [dbu $south_row] $east_left [[$block getCoreArea] yMax]]
foreach blockage [$block getBlockages] {
    if {[box_of $blockage] eq $channel} { set channel_blockage $blockage }
}
if {![info exists channel_blockage]} { error "the vertical channel's blockage is missing" }
odb::dbBlockage_destroy $channel_blockage
lassign $channel x1 y1 x2 y2
set edge $y1
foreach inst [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $trunk_cells] {
    lassign [box_of $inst] cell_x1 cell_y1 cell_x2 cell_y2
    if {$cell_y2 <= $y1 || $cell_y1 >= $y2} continue
    if {$cell_y1 > $edge} { odb::dbBlockage_create $block $x1 $edge $x2 $cell_y1 }
    odb::dbBlockage_create $block $x1 $cell_y1 $cell_x1 $cell_y2
    odb::dbBlockage_create $block $cell_x2 $cell_y1 $x2 $cell_y2
    set edge $cell_y2
}
odb::dbBlockage_create $block $x1 $edge $x2 $y2
global_connect
puts [format "clock trunk: %d cells, root at %.1f %.1f, fork at %.1f, taps at %.1f and %.1f" \
    [llength $trunk_cells] $root_x $root_y $fork_y $south_tap_y $north_tap_y]

# -------------------------------------------------------------------- mouth branch
# The slices of cameras 0 and 1 stand in their region at the horizontal
# channel's mouth, 1.1 mm above the band. Their registers hang on a branch
# cell of their own there. Mixed with the band's registers, they drew tree
# cells into the channel and sent the band's clock 2.5 mm round.
# A spare cluster in the region hangs on the branch too. Spare flip-flops
# are let go until the trees are built.
source [file join [file dirname [info script]] ../spare/spare_cells.tcl]
free_spare_flops
set mouth [lindex [lmap region [$block getRegions] { if {[$region getName] eq $mouth_region} { set region } else continue }] 0]
if {$mouth eq ""} { error "no region $mouth_region" }
set mouth_box [lindex [$mouth getBoundaries] 0]
set mouth_members [$mouth getRegionInsts]
set reach [dbu 25]
foreach inst [spare_instances] {
    lassign [box_of $inst] x1 y1 x2 y2
    if {[spare_flop $inst] && $x1 >= [$mouth_box xMin] - $reach && $x2 <= [$mouth_box xMax] + $reach
        && $y1 >= [$mouth_box yMin] - $reach && $y2 <= [$mouth_box yMax] + $reach} {
        lappend mouth_members $inst
    }
}
set branch [odb::dbInst_create $block [$db findMaster $mouth_cell] clock_mouth_branch]
[$branch findITerm A] connect $clock_net
set mouth_net [trunk_net clock_mouth]
[$branch findITerm X] connect $mouth_net
set moved 0
foreach inst $mouth_members {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] ne $clock_net} continue
    $pin disconnect
    $pin connect $mouth_net
    incr moved
}
$branch setLocation [expr {([$mouth_box xMin] + [$mouth_box xMax]) / 2}] [expr {([$mouth_box yMin] + [$mouth_box yMax]) / 2}]
$branch setPlacementStatus PLACED
puts "mouth branch: $moved registers"

# -------------------------------------------------------------------- trees
# The trunk's root stays off the clock while the trees are built, so that
# the tree builder sees only the top's own registers and SRAMs.
clock_tree_synthesis -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew
hold_spares
[$root findITerm A] connect $clock_net
global_connect
detailed_placement
estimate_parasitics -placement

# -------------------------------------------------------------------- balance
# The lanes' registers are clocked their own tree's insertion delay after
# their pins, which the lane's timing view gives as its shortest and longest
# clock tree paths. The top's mean arrival is set to the middle of that span
# by delay cells at the root of the earlier side, one at a time, as long as
# each brings the two closer.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
proc latency_gap {} {
    set lanes [lmap name $::lane_names { clock_arrival $name/clk $::balance_corner }]
    set lanes [expr {[tcl::mathop::+ {*}$lanes] / [llength $lanes] + [tcl::mathop::+ {*}[lane_tree_paths $::balance_corner]] / 2}]
    expr {$lanes - [mean_clock_arrival clk $::balance_corner]}
}

# The front of each side: the trunk's first cell, or the top's tree roots.
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set side [expr {[$iterm getInst] eq $root ? "trunk" : "top"}]
    lappend front($side) "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A delay cell that brings the sides no closer is taken out again by hand.
proc take_out {name} {
    set inst   [$::block findInst $name]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set gap [latency_gap]
puts [format "latency gap before balance (lanes less top, %s): %.3f ns" $balance_corner $gap]
set added {}
for {set round 0} {$round < 24} {incr round} {
    set side [expr {$gap > 0 ? "top" : "trunk"}]
    set improved 0
    foreach cell $balance_cells {
        set name [get_full_name [insert_buffer -buffer_cell $cell -load_pins $front($side) \
            -buffer_name clock_balance -net_name clock_balance -location [list $root_x $root_y]]]
        estimate_parasitics -placement
        set next [latency_gap]
        if {abs($next) < abs($gap)} {
            lappend added $name
            set front($side) [list $name/A]
            set gap $next
            set improved 1
            break
        }
        take_out $name
        estimate_parasitics -placement
    }
    if {!$improved} break
}
puts [format "latency gap after %d delay cells: %.3f ns" [llength $added] $gap]
set_dont_touch [concat [lmap inst $trunk_cells { $inst getName }] $added]
set_dont_touch [lmap net $trunk_nets { $net getName }]
global_connect
detailed_placement

# -------------------------------------------------------------------- repair
# The port budgets follow the tree: the constraints are read again now that
# it stands.
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
stop_unless_constrained
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

# -------------------------------------------------------------------- checks
check_placement -verbose
check_macros
check_supplies
stop_unless_constrained

# -------------------------------------------------------------------- reports
estimate_parasitics -placement
report_clock_tree_figures $build_dir/reports/clock_tree.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/clock_tree_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/reports/clock_tree_timing.rpt
foreach corner $corners {
    puts [format "%s: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/clock_tree_electrical.rpt

save_stage 7_clock_tree
