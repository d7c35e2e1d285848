# =============================================================================
# repair.tcl : design rules, setup and hold on the changed logic
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set ::clock_tree_built 1
load_stage $build_dir/eco_2_place.odb
source $build_dir/eco_changes.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# -------------------------------------------------------------------- parasitics
# The released nets keep the released layout's extraction. New nets have
# none yet and are timed on their pins' loads, which their short spans
# make close.
foreach corner $corners {
    read_spef -corner $corner $eco_start_dir/final_$corner.spef
}
foreach corner $corners {
    puts [format "%s, before repair: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

# -------------------------------------------------------------------- repair
set before [lmap inst [$block getInsts] { $inst getName }]
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

set repaired {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $before} { lappend repaired [$inst getName] }
}
puts "repair: [llength $repaired] cells added: $repaired"

# -------------------------------------------------------------------- legalize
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
set eco_added [concat $eco_added $repaired]
legalize_new $eco_added
check_placement -verbose

foreach corner $corners {
    puts [format "%s, after repair: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

set file [open $build_dir/eco_changes.tcl a]
puts $file "set eco_added   {[lsort $eco_added]}"
close $file

save_stage eco_3_repair
