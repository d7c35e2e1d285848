# =============================================================================
# global_route.tcl : global routes, repair on them and antenna diodes
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set ::clock_tree_built 1
load_stage $build_dir/7_clock_tree.odb
set_propagated_clock [all_clocks]
apply_routing_settings
file mkdir $build_dir/reports

set block [ord::get_db_block]
set db    [ord::get_db]

# -------------------------------------------------------------------- routes
global_route -congestion_iterations $route_congestion_rounds -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/global_route_congestion.rpt
estimate_parasitics -global_routing
foreach corner $corners {
    puts [format "%s on the global routes: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

# -------------------------------------------------------------------- repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental

# -------------------------------------------------------------------- lane antennas
# The lane's abstract holds no antenna areas, so a long top wire into a lane
# input, or out of a lane output into a top gate, breaks the rule unseen.
# A diode stands beside each lane input and beside each gate that a lane
# drives. They come after the repairs, which would leave them on the wrong
# side of a new buffer.
proc diode_at {net x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $::antenna_cell] "lane_antenna_[incr ::diode_count]"]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set diode_count 0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach name $lane_names {
    set lane [$block findInst $name]
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            diode_at $net [$box xMin] [expr {[$box yMin] - 2 * $row_height}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load getInst] eq $lane || ![$load isInputSignal]} continue
                set gate [$load getInst]
                if {[[$gate getMaster] isBlock]} continue
                diode_at $net {*}[$gate getLocation]
            }
        }
    }
}
puts "lane antenna diodes: $diode_count"
global_connect
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Diodes for the rest of the nets, short of the rule's ratio, since the
# detailed routes run longer than the global ones.
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
detailed_placement
global_connect

# The repairs and diodes are routed incrementally, which keeps the earlier
# routes and leaves the overflow that the new cells bring (58 tracks after
# the lane diodes). Every net is then routed afresh, without weighting nets
# by their slack: with over 1 ns of setup slack after repair, the weighting
# bought no timing and drew critical nets into the band's top row, one track
# over. The router keeps its congestion markers in the database and writes
# them out again even where a later route leaves none, so the earlier
# routes' markers go first.
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
set final_report $build_dir/reports/global_route_final_congestion.rpt
file delete -force $final_report
global_route -congestion_iterations $route_congestion_rounds -allow_congestion -verbose \
    -critical_nets_percentage 0 -congestion_report_file $final_report

# The new routes run longer in places, so slew and load are repaired on them.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental

set violations [check_antennas -report_file $build_dir/reports/global_route_antennas.rpt]
puts "antenna check on the global routes: $violations nets break the rule"

# -------------------------------------------------------------------- checks
check_placement -verbose
check_macros
check_supplies
stop_unless_constrained

# -------------------------------------------------------------------- reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/global_route_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/reports/global_route_timing.rpt
foreach corner $corners {
    puts [format "%s after repair: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/global_route_electrical.rpt

save_stage 8_global_route
