# ==============================================================================
# power_ratio.tcl    Flat power of one workload's activity
# ==============================================================================

# Results are printed as lines 'figure NAME VALUE' for power_ratio.py.

set corner    typ
set out       $::env(FLAT_OUT)
set lanes     {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $out

source [file join [file dirname [info script]] flat_design.tcl]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The clocks and their periods come from the functional constraints.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
capture {read_sdc $::env(FLAT_SDC)}
set_propagated_clock [all_clocks]
read_parasitics

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# The simulator's root scope holds the bench, its design dut, and the top's
# netlist as core below the wrapper that stands for the design.
set activity [capture {read_saif -scope TOP/fse_tb/dut/core $::env(FLAT_SAIF)}]
puts -nonewline $activity
set annotation [capture {report_activity_annotation}]
puts $annotation

# Lines 'SOURCE COUNT' give the pins by the source of their activity.
set annotated 0
set unannotated 0
foreach line [split $annotation \n] {
    if {![regexp {^(\w+)\s+(\d+)\s*$} $line -> source count]} {
        continue
    }
    if {$source eq "unannotated"} {
        incr unannotated $count
    } else {
        incr annotated $count
    }
}
if {$annotated + $unannotated == 0} {
    error "the activity annotation could not be read"
}
figure annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

report_power -digits 6 > $out/power.rpt
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
report_power -instances $srams -digits 6 > $out/srams.rpt

# design_power gives {internal switching leakage total} for the whole design
# and then for each group, in watts.
set scene [sta::cmd_scene]
set total [lindex [sta::design_power $scene] 3]
set sram 0.0
foreach sram_cell $srams {
    set sram [expr {$sram + [lindex [sta::instance_power $sram_cell $scene] 3]}]
}
figure srams [llength $srams]
figure total_mw [expr {1e3 * $total}]
figure sram_mw [expr {1e3 * $sram}]

puts "power session finished"
