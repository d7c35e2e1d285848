# ==============================================================================
# 5_scan_stitch.tcl    Scan chains by location after global placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 4_global_place
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The clock of a flop is the port that its clock pin traces back to, through
# buffers, inverters and clock gates.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The first stage of a synchronizer loads a constant or a port, through
# buffers and inverters at most, and drives only the next flop. A chain that ended on it
# would carry its metastable value out of the lane.
proc fixed_source {net} {
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set cell [get_lib_cells [[$driver getMaster] getName]]
        if {[string match *tie* [[$driver getMaster] getName]]} {
            return 1
        }
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

proc first_stage {inst} {
    set input [[$inst findITerm D] getNet]
    set output [[$inst findITerm Q] getNet]
    if {$input eq "NULL" || $output eq "NULL" || ![fixed_source $input]} {
        return 0
    }
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"
        && [[[lindex $loads 0] getInst] findITerm SCE] ne "NULL"}
}

set scan_cells [dict values $scan_masters]
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_cells} {
        dict lappend domains [clock_root $inst] $inst
    }
}
if {[dict exists $domains ""]} {
    error "stage stopped: [llength [dict get $domains {}]] scan flops trace to no clock port"
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Chains never mix clocks: each clock gets a share of the chains by its count
# of flops, at least one.
set total 0
dict for {clock flops} $domains {
    incr total [llength $flops]
}
if {[dict size $domains] > $scan_chains} {
    error "stage stopped: [dict size $domains] clocks for $scan_chains chains"
}
set shares {}
set left $scan_chains
set clocks [lmap item [lsort -integer -decreasing -index 0 [lmap {clock flops} $domains {list [llength $flops] $clock}]] {
    lindex $item 1
}]
foreach clock $clocks {
    set others [expr {[llength $clocks] - [llength $shares] - 1}]
    set share [expr {max(1, min($left - $others, round($scan_chains * [llength [dict get $domains $clock]] / double($total))))}]
    if {$others == 0} {
        set share $left
    }
    dict set shares $clock $share
    incr left -$share
}

# Flops are ordered along a serpentine of horizontal bands and cut into
# chains of equal length.
set band [microns $scan_band]
set chains {}
dict for {clock share} $shares {
    set keyed {}
    foreach inst [dict get $domains $clock] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    set count [llength $ordered]
    for {set part 0} {$part < $share} {incr part} {
        set chain [lrange $ordered [expr {$part * $count / $share}] [expr {($part + 1) * $count / $share - 1}]]
        if {[first_stage [lindex $chain end]]} {
            set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
        }
        lappend chains [list $clock $chain]
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "stage stopped: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties each scan output low. The tie goes, and the port moves to the
# last flop's output.
proc drive_output {name net} {
    set port [[ord::get_db_block] findBTerm $name]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match *tie* [[$inst getMaster] getName]]} {
                $iterm disconnect
                set used 0
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $inst
                }
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
}

file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %-8s %7s  %-40s %s" chain clock flops first last]
set index 0
foreach entry $chains {
    lassign $entry clock chain
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }
    drive_output "scan_out\[$index\]" $previous
    puts $report [format "%-6d %-8s %7d  %-40s %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report
puts "Scan stitch: [llength $chains] chains over $total flops"

read_constraints constraints/fse_lane.func.sdc
check_constraints

# Spares, if any, are complete now and kept out of later changes.
source [file join [file dirname [info script]] ../spare/spare_cells.tcl]
hold_spares

save_stage 5_scan_stitch
