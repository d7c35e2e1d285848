# =============================================================================
# global_place.tcl : first global placement of the top's cells
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
load_stage $build_dir/3_power_grid.odb

# -------------------------------------------------------------------- routing
apply_routing_settings

# -------------------------------------------------------------------- port registers
# The camera and result port registers sit at their pins, each interface in
# a region that reaches port_depth into the core from its pin group. The
# placer would otherwise pull them hundreds of microns towards the lanes.
# A region with modules of its own holds them whole, to its own depth.
set block [ord::get_db_block]

proc port_registers {port} {
    set input [expr {[$port getIoType] eq "INPUT"}]
    set found {}
    set nets [list [$port getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_sdf} $master] && (($input && $pin eq "D") || (!$input && $pin eq "Q"))} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_buf} $master] && $input && $pin eq "A"} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[regexp {^sg13g2_buf} $master] && !$input && $pin eq "X"} {
                lappend nets [[$inst findITerm A] getNet]
            }
        }
    }
    return $found
}

# A module's cells are its named registers and the unnamed logic of the
# flat netlist that serves only them and the lanes' camera pins.
proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}
}

proc module_cells {module} {
    set cells {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$module." [string map {\\ {}} [$inst getName]]] != 0} continue
        dict set cells $inst 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    set logic {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || [dict exists $cells $inst] || [dict exists $logic $inst]} continue
            if {[[$inst getMaster] isBlock] || [sequential $inst]} continue
            dict set logic $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
            }
        }
    }
    set pruned 1
    while {$pruned} {
        set pruned 0
        foreach inst [dict keys $logic] {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                foreach load [[$iterm getNet] getITerms] {
                    set other [$load getInst]
                    if {$other eq $inst || [dict exists $cells $other] || [dict exists $logic $other]} continue
                    if {[[$other getMaster] isBlock] && [string match cam_* [[$load getMTerm] getName]]} continue
                    dict unset logic $inst
                    set pruned 1
                    break
                }
                if {![dict exists $logic $inst]} break
            }
        }
    }
    concat [dict keys $cells] [dict keys $logic]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
foreach {name patterns} $port_regions {
    set depth $port_depth
    if {[info exists region_depth($name)]} { set depth $region_depth($name) }
    set depth [expr {round($depth * [$block getDbUnitsPerMicron])}]
    set ports {}
    foreach pattern $patterns {
        foreach port [$block getBTerms] { if {[string match $pattern [$port getName]]} { lappend ports $port } }
    }
    set registers {}
    set pins {}
    foreach port $ports {
        lappend registers {*}[port_registers $port]
        lappend pins {*}[box_of [lindex [$port getBPins] 0]]
    }
    if {![llength $registers]} { error "no port register for $name" }
    if {[info exists region_modules($name)]} {
        foreach module $region_modules($name) {
            set members [module_cells $module]
            if {![llength $members]} { error "no cell of $module for $name" }
            lappend registers {*}$members
        }
    }
    set xs [lmap {x y} $pins { set x }]
    set ys [lmap {x y} $pins { set y }]
    set low  [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    if {[tcl::mathfunc::min {*}$xs] <= [$die xMin]} {
        set box [list [$core xMin] $low [expr {[$core xMin] + $depth}] $high]
    } elseif {[tcl::mathfunc::max {*}$xs] >= [$die xMax]} {
        set box [list [expr {[$core xMax] - $depth}] $low [$core xMax] $high]
    } else {
        error "$name pins are on neither the west nor the east edge"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    foreach register [lsort -unique $registers] { $region addInst $register }
    puts "$name: [llength [lsort -unique $registers]] cells in [lmap value $box { expr {$value / double([$block getDbUnitsPerMicron])} }]"
}

# -------------------------------------------------------------------- placement
global_placement -density $place_density -routability_driven -timing_driven

# -------------------------------------------------------------------- checks
check_macros
check_supplies
stop_unless_constrained

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global_place
