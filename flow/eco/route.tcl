# =============================================================================
# route.tcl : incremental routes of the changed nets
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set ::clock_tree_built 1
load_stage $build_dir/eco_3_repair.odb
source $build_dir/eco_changes.tcl
set_propagated_clock [all_clocks]
apply_routing_settings
file mkdir $build_dir/reports

set block [ord::get_db_block]

proc congested_nets {path} {
    if {![file exists $path]} { return {} }
    set file [open $path]
    set names [regexp -all -inline {net:(\S+)} [read $file]]
    close $file
    lsort -unique [lmap {match name} $names { set name }]
}

proc touch_net {net} {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} return
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $net
}

# -------------------------------------------------------------------- nets
# A net is routed again when its pins changed: the nets that the edits and
# the repair touched, and every net on a new cell. The released cells did
# not move, so no other net is touched.
set reroute {}
foreach name $eco_touched {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set reroute [$net getName] $net }
}
foreach name $eco_added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} { dict set reroute [$net getName] $net }
    }
}
puts "nets to route again: [dict size $reroute]"

# -------------------------------------------------------------------- global route
# The router keeps every other net's guides and wires. The changed nets
# lose their wires and are global-routed again within the released
# congestion.
global_route -start_incremental
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    touch_net $net
}
file delete -force $build_dir/reports/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt

# A changed net that shares a full gcell edge is routed again with the
# other nets on that edge, until no edge is over its capacity.
set congestion $build_dir/reports/eco_congestion.rpt
for {set round 1} {$round <= 5} {incr round} {
    set names [congested_nets $congestion]
    if {![llength $names]} break
    puts "congestion round $round: [llength $names] nets on full edges: $names"
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set reroute $name $net
        touch_net $net
    }
    file delete $congestion
    global_route -end_incremental -congestion_report_file $congestion
}
set overflow [llength [congested_nets $congestion]]
puts "global route overflow: [expr {$overflow ? "$overflow nets on full edges" : "none"}]"
if {$overflow} { error "stage stopped: the changed nets leave $overflow nets on full gcell edges ($congestion)" }

# -------------------------------------------------------------------- detailed route
# The router goes on from the kept wires and routes the changed nets alone.
# Nets that it leaves over the antenna rule get diodes, placed as the new
# cells are, and are routed again.
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $build_dir/reports/eco_route_drc.rpt
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -droute_time_limit $route_time_limit -output_drc $drc_report -verbose 1]
file delete -force $drc_report
detailed_route {*}$route_options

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

if {[check_antennas]} {
    set before [lmap inst [$block getInsts] { $inst getName }]
    repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
    set diodes [lmap inst [$block getInsts] { if {[$inst getName] ni $before} { $inst getName } else continue }]
    puts "antenna diodes: [llength $diodes]"
    set eco_added [concat $eco_added $diodes]
    legalize_new $eco_added
    global_connect
    detailed_route {*}$route_options
}

# -------------------------------------------------------------------- checks
proc marker_count {path} {
    if {![file exists $path]} { return 0 }
    set file [open $path]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}
set antennas [check_antennas -report_file $build_dir/reports/eco_route_antennas.rpt]
set markers  [marker_count $drc_report]
puts "router markers left: $markers, nets over the antenna rule: $antennas"
check_placement -verbose
check_macros
check_supplies
stop_unless_constrained

set file [open $build_dir/eco_changes.tcl a]
puts $file "set eco_added   {[lsort $eco_added]}"
puts $file "set eco_rerouted {[lsort [dict keys $reroute]]}"
close $file

save_stage 9_detail_route
if {$markers || $antennas} {
    error "stage stopped: $markers router markers and $antennas antenna faults left ($drc_report)"
}
