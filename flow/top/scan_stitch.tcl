# =============================================================================
# scan_stitch.tcl : top scan chains stitched by location
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
load_stage $build_dir/4_global_place.odb

set block [ord::get_db_block]

# -------------------------------------------------------------------- chains
# One chain per clock, scan_in[16] and scan_out[16] on clk,
# [17] on hclk and [18] on tck.
set chain_clocks {16 clk 17 hclk 18 tck}

proc scan_flop {inst} { regexp {^sg13g2_sdf} [[$inst getMaster] getName] }

proc flops_of {clock edge} {
    set found {}
    foreach inst [all_registers -${edge}_clock $clock -edge_triggered] {
        set flop [sta::sta_to_db_inst $inst]
        if {[scan_flop $flop]} { lappend found $flop }
    }
    return $found
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_location {name} {
    set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set box [$pin getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Greedy nearest neighbour from the scan input pin.
proc order_by_location {flops start} {
    set left {}
    foreach flop $flops { lappend left $flop [location $flop] }
    lassign $start x y
    set order {}
    while {[llength $left]} {
        set best -1
        set best_distance Inf
        set index 0
        foreach {flop place} $left {
            set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$distance < $best_distance} { set best $index; set best_distance $distance }
            incr index 2
        }
        lassign [lrange $left $best [expr {$best + 1}]] flop place
        lappend order $flop
        lassign $place x y
        set left [lreplace $left $best [expr {$best + 1}]]
    }
    return $order
}

# A chain may not end on a synchronizer's first stage. It ends on the last
# flip-flop whose D comes from another flip-flop of its own clock through
# buffers and inverters alone. A flip-flop behind other logic is passed
# over, because a first stage can sit behind gates of another clock (the
# TAP's status synchronizer takes the core's status so).
proc first_stage {flop domain} {
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} { return 1 }
    while {1} {
        if {[llength [$net getBTerms]]} { return 1 }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[scan_flop $driver]} { return [expr {$driver ni $domain}] }
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} { set next [[$driver findITerm A] getNet] }
        }
        if {$next eq "NULL"} { return 1 }
        set net $next
    }
}

proc q_net {flop} {
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_q"] }
    $q getNet
}

# The port's old driver, the RTL's constant, goes once it drives nothing.
proc drive_port {name net} {
    set port [[ord::get_db_block] findBTerm $name]
    set old  [$port getNet]
    $port connect $net
    if {$old eq "NULL" || $old eq $net} return
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
        set driver [[lindex [$old getITerms] 0] getInst]
        if {[regexp {^sg13g2_tie} [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        odb::dbNet_destroy $old
    }
}

set stitched {}
foreach {bit clock} $chain_clocks {
    set falling [flops_of $clock fall]
    set rising  [flops_of $clock rise]
    set domain  [concat $falling $rising]
    if {![llength $domain]} { error "no scan flip-flop on $clock" }

    # Falling-edge flip-flops lead, so that each holds a bit of its own.
    set start [port_location scan_in\[$bit\]]
    set chain [order_by_location $falling $start]
    if {[llength $chain]} { set start [location [lindex $chain end]] }
    lappend chain {*}[order_by_location $rising $start]

    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $chain $index] $domain]} break
    }
    if {$index < 0} { error "every flip-flop on $clock is a synchronizer's first stage" }
    set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]

    set previous [[$block findBTerm scan_in\[$bit\]] getNet]
    if {$previous eq "NULL"} { error "scan_in\[$bit\] has no net" }
    foreach flop $chain {
        [$flop findITerm SCD] connect $previous
        set previous [q_net $flop]
    }
    drive_port scan_out\[$bit\] $previous
    lappend stitched $clock [llength $chain]
    foreach flop $chain { dict set chain_of [$flop getName] $clock }
}

# -------------------------------------------------------------------- lane chains
# Each lane's four chains pass straight from scan_in[4k+j] to scan_out[4k+j].
# The input may reach the lane through buffers and inverter pairs that
# placement put in.
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
                set next [[$driver findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

foreach name $lane_names {
    set lane [$block findInst $name]
    set lane_index [string index $name end]
    for {set chain 0} {$chain < 4} {incr chain} {
        set bit [expr {4 * $lane_index + $chain}]
        if {[source_port [[$lane findITerm scan_in\[$chain\]] getNet]] ne "scan_in\[$bit\]"} {
            error "$name scan_in\[$chain\] is not driven by scan_in\[$bit\]"
        }
        set output [$lane findITerm scan_out\[$chain\]]
        if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "${name}_scan_out_$chain"] }
        drive_port scan_out\[$bit\] [$output getNet]
    }
}

# -------------------------------------------------------------------- checks
set faults {}
foreach inst [$block getInsts] {
    if {![scan_flop $inst]} continue
    set name [$inst getName]
    if {![dict exists $chain_of $name]} { lappend faults "$name is on no chain" }
    if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} { lappend faults "$name feeds itself" }
}
if {[llength $faults]} { error "scan chains:\n  [join [lrange $faults 0 19] "\n  "]" }
check_supplies
stop_unless_constrained
puts "scan chains (clock flip-flops): $stitched"

# Spares, if any, are complete now and kept out of later changes.
source [file join [file dirname [info script]] ../spare/spare_cells.tcl]
hold_spares

save_stage 5_scan_stitch
