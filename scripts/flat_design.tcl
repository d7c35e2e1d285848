# ==============================================================================
# flat_design.tcl    Both levels linked flat, with their parasitics
# ==============================================================================

# Sourced by the flat sessions, with $corner, $lanes and the FLAT_* variables
# of the environment set.

# ------------------------------------------------------------------------------
# Results and messages
# ------------------------------------------------------------------------------

proc figure {name value} {
    if {[string is integer -strict $value]} {
        puts "figure $name $value"
    } else {
        puts [format "figure %s %.4f" $name $value]
    }
}

proc listing {name items} {
    puts "list $name [llength $items] [join [lrange $items 0 9] { }]"
}

# the printed text of a script run in the caller's scope; an error still stops
proc capture {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message options]
    set text [sta::redirect_string_end]
    if {$failed} {
        puts -nonewline $text
        return -options $options $message
    }
    return $text
}

# the lines that a reader marked as a warning or an error
proc faults {text} {
    regexp -all -inline -line {^(?:Warning|Error).*$} $text
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The SRAMs have no -40 C view, so the fast corner takes their -55 C one.
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit_lib      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffixes [dict create \
    slow {_slow_1p08V_125C _slow_1p08V_125C} \
    typ  {_typ_1p20V_25C   _typ_1p20V_25C} \
    fast {_fast_1p32V_m40C _fast_1p32V_m55C}]
lassign [dict get $suffixes $corner] cell_suffix sram_suffix

read_liberty $platform_lib/sg13g2_stdcell$cell_suffix.lib
read_liberty $platform_lib/RM_IHPSG13_1P_512x64_c2_bm_bist$sram_suffix.lib
read_liberty $platform_lib/RM_IHPSG13_1P_256x64_c2_bm_bist$sram_suffix.lib
read_liberty $kit_lib/RM_IHPSG13_1P_256x32_c2_bm_bist$sram_suffix.lib

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The top's netlist instantiates fse_lane, which the lane's netlist defines,
# so the link resolves every lane down to its cells.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design fse_top

foreach lane $lanes {
    if {[get_property [get_cells $lane] ref_name] ne "fse_lane"} {
        error "$lane is not linked to the lane's netlist"
    }
}
figure leaf_instances [sta::network_leaf_instance_count]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

proc read_parasitics {} {
    global lanes
    capture {
        read_spef $::env(FLAT_TOP_SPEF)
        foreach lane $lanes {
            read_spef -path $lane $::env(FLAT_LANE_SPEF)
        }
    }
}

set spef_faults [faults [read_parasitics]]
figure spef_warnings [llength $spef_faults]
foreach line [lrange $spef_faults 0 4] {
    puts "note: $line"
}

# A driver without a net, or whose net has no load, needs no parasitics
# (unread input ports, and the router's spare inverters).
proc loaded {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [$pin net]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net in {"" NULL}} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}
}

set annotation [capture {report_parasitic_annotation -report_unannotated}]
set missing {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
        continue
    }
    if {[regexp {^ (\S+)$} $line -> name] && ($section eq "partially unannotated" || [loaded $name])} {
        lappend missing $name
    }
}
listing unannotated $missing
