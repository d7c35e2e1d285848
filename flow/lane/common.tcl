# ==============================================================================
# common.tcl    Libraries, stage checks and checkpoints for the lane
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] ../../tools/layout_hooks.tcl]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set sram_masters [list $cost_bank_master $trace_master]

proc sram_view {master kind suffix} {
    foreach folder $::sram_folders {
        set path $folder/$kind/$master$suffix
        if {[file exists $path]} {
            return $path
        }
    }
    error "stage stopped: no $kind view of $master"
}

proc read_physical_libraries {} {
    global platform sram_masters
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef [sram_view $master lef .lef]
    }
}

# Liberty suffixes of the cells and of the SRAMs at each corner
set corner_suffixes {
    slow {_slow_1p08V_125C _slow_1p08V_125C}
    typ  {_typ_1p20V_25C   _typ_1p20V_25C}
    fast {_fast_1p32V_m40C _fast_1p32V_m55C}
}

# Placement times the slow corner (1.08 V, 125 C) alone. From the clock tree
# on, repair loads the slow and the fast corner together, and each timing
# view is written with its own corner alone.
proc read_timing_libraries {{corners slow}} {
    global platform sram_masters corner_suffixes
    set named {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set named [list -corner $corner]
        }
        lassign [dict get $corner_suffixes $corner] cells srams
        read_liberty {*}$named $platform/lib/sg13g2_stdcell$cells.lib
        foreach master $sram_masters {
            read_liberty {*}$named [sram_view $master lib $srams.lib]
        }
    }
}

proc open_stage {name {corners slow}} {
    global build_dir
    read_timing_libraries $corners
    read_db $build_dir/$name.odb
}

# Wire values are the platform's: each layer's own and the averages for
# estimated wires, then its extraction rules, which estimates follow.
proc set_wire_values {} {
    source $::platform/setRC.tcl
    restore_cut_resistance $::platform/lef/sg13g2_tech.lef
    set_extraction_rules_file $::platform/rcx_patterns.rules
}

# The platform's wire values give the cut layers a tenth of the resistance
# that the technology LEF gives them (2 against 20 ohms a Via1 cut), and the
# extraction reads each cut's resistance from the database. The LEF's values,
# which sign-off extracts with, are put back.
proc restore_cut_resistance {lef} {
    set file [open $lef]
    set lines [split [read $file] \n]
    close $file
    set layer ""
    set cut 0
    set restored 0
    foreach line $lines {
        if {![regexp {^\s*(\w+)\s+([^\s;]+)} $line -> key value]} continue
        switch -- $key {
            LAYER { set layer $value; set cut 0 }
            TYPE  { set cut [expr {$value eq "CUT"}] }
            RESISTANCE {
                if {$cut && [string is double -strict $value]} {
                    [[ord::get_db_tech] findLayer $layer] setResistance $value
                    incr restored
                }
            }
            END   { set layer ""; set cut 0 }
        }
    }
    if {!$restored} { error "no cut resistance in $lef" }
}

# Parasitics of one corner: the extraction's SPEF with its capacitance unit
# scaled by the corner's factor
proc write_corner_spef {extracted corner path} {
    set file [open $extracted]
    set text [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT ([0-9.eE+-]+) (\w+)$} $text line value unit]} {
        error "$extracted has no capacitance unit"
    }
    set scaled [format "*C_UNIT %g %s" [expr {$value * $::rc_scale($corner)}] $unit]
    set file [open $path w]
    puts -nonewline $file [string map [list $line $scaled] $text]
    close $file
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every warning of the constraint reader, such as a name that matches
# nothing, stops the stage.
proc read_constraints {sdc} {
    tee -variable messages -quiet [list read_sdc $sdc]
    puts -nonewline $messages
    set found [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
    if {[llength $found]} {
        error "stage stopped: $sdc does not read cleanly:\n[join $found \n]"
    }
}

proc open_scan_pin {name} {
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [string range $name [expr {$slash + 1}] end] ne "SCD"} {
        return 0
    }
    expr {[[$inst findITerm SCD] getNet] eq "NULL"}
}

proc unread_input {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL" || [$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
        return 0
    }
    expr {![llength [[$port getNet] getITerms]]}
}

# An unconstrained endpoint, an input without delay, an unclocked register
# or a loop stops the stage. Two kinds of endpoint are let through: scan
# data pins that are still open before the chains are stitched, and input
# ports that the netlist never reads. Once the port delays refer to a
# register of the tree, the timer lists the latter as endpoints, so they
# are named on every run.
proc check_constraints {} {
    tee -variable messages -quiet {check_setup -verbose}
    set faults {}
    set open_pins 0
    set unread {}
    foreach block [regexp -all -inline {(?:Warning|Error)[^\n]*(?:\n  [^\n]*)*} $messages] {
        set lines [split $block \n]
        set items {}
        foreach item [lrange $lines 1 end] {
            set endpoint [expr {[string match "*unconstrained endpoint*" [lindex $lines 0]]}]
            if {$endpoint && [open_scan_pin [string trim $item]]} {
                incr open_pins
            } elseif {$endpoint && [unread_input [string trim $item]]} {
                lappend unread [string trim $item]
            } else {
                lappend items $item
            }
        }
        if {[llength $items] || [llength $lines] == 1} {
            lappend faults [lindex $lines 0] {*}$items
        }
    }
    if {[llength $faults]} {
        error "stage stopped: the constraints leave paths untimed:\n[join $faults \n]"
    }
    if {[llength $unread]} {
        puts "Constraint check: [llength $unread] input ports unread by the netlist: [join $unread {, }]"
    }
    puts "Constraint check: clean, $open_pins scan data pins still open"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Boxes are lists {x0 y0 x1 y1} in database units.
proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc grow_box {box margin} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc microns {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# hole, grown by a margin
proc hole_box {{margin 0.0}} {
    global hole_centre_x hole_centre_y hole_size
    set half [expr {$hole_size / 2 + $margin}]
    list [microns [expr {$hole_centre_x - $half}]] [microns [expr {$hole_centre_y - $half}]] \
        [microns [expr {$hole_centre_x + $half}]] [microns [expr {$hole_centre_y + $half}]]
}

# A macro is legal when it is fixed, upright or flipped but never turned by
# 90 degrees, on the manufacturing grid, inside the core, clear of the hole
# and at least one halo from every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [box_of [$block getCoreArea]]
    set hole [hole_box $::hole_halo]
    set spacing [microns $::sram_halo]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [box_of [$inst getBBox]]
        lassign $box x0 y0 x1 y1
        lassign $core cx0 cy0 cx1 cy1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name is turned ([$inst getOrient])"
        }
        if {$x0 % $grid || $y0 % $grid} {
            lappend faults "$name lies off the manufacturing grid at ($x0, $y0)"
        }
        if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
            lappend faults "$name reaches outside the core"
        }
        if {[boxes_overlap $box $hole]} {
            lappend faults "$name reaches into the hole"
        }
        foreach other $macros {
            if {$other ne $inst && [boxes_overlap $box [grow_box [box_of [$other getBBox]] [expr {$spacing - 1}]]]} {
                lappend faults "$name lies within $::sram_halo um of [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "stage stopped: illegal macro placement:\n[join $faults \n]"
    }
    puts "Macro check: [llength $macros] macros legal"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every supply pin is on a net, and each supply net is one connected grid.
proc check_supplies {args} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "stage stopped: [llength $faults] unconnected supply pins, such as [lrange $faults 0 9]"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$args} message]} {
            error "stage stopped: the $net grid is not connected: $message"
        }
    }
    puts "Supply check: every supply pin connected, VDD and VSS grids whole"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Hold is repaired to a small margin at the registers and a wider one at the
# SRAMs, whose hold times are large and read sensitive to the wires. The
# SRAMs' clock pins take the wider margin as hold uncertainty while the
# repair runs.
proc repair_hold {} {
    set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK || name == A_BIST_CLK"]
    set_clock_uncertainty -hold $::sram_hold_uncertainty $sram_clocks
    repair_timing -hold -hold_margin $::hold_margin
    unset_clock_uncertainty -hold $sram_clocks
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Markers in a report of the router's checker; none when it wrote none.
proc count_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set text [read $file]
    close $file
    llength [regexp -all -inline -line {^\s*violation type} $text]
}

# Setup at the slow corner and hold at both, the worst paths, the electrical
# violators and, once it is built, the clock tree.
proc report_stage_timing {name} {
    global build_dir
    file mkdir $build_dir/reports
    set report $build_dir/reports/${name}_timing.txt
    tee -file $report {report_checks -path_delay max -scenes slow -format slack_only}
    tee -append -file $report {report_checks -path_delay min -scenes fast -format slack_only}
    tee -append -file $report {report_checks -path_delay min -scenes slow -format slack_only}
    tee -append -file $report {report_tns -max}
    tee -append -file $report {report_tns -min}
    tee -append -quiet -file $report {report_checks -path_delay max -scenes slow -group_path_count 20 -format end}
    tee -append -quiet -file $report {report_checks -path_delay min -group_path_count 20 -format end}
    tee -append -quiet -file $report {report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout}}
    tee -append -quiet -file $report {report_checks -path_delay min -group_path_count 3}
    tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        tee -append -file $report {report_clock_latency}
        tee -append -file $report {report_clock_skew}
        tee -append -file $report {report_clock_skew -hold}
    }
}
