# ==============================================================================
# 3_power_grid.tcl    Rails, TopMetal1 straps and SRAM straps
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 2_scan_swap
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

# The SRAMs' periphery and array supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# VDD straps lie at whole pitches from the lane's vertical centre line and VSS
# halfway between, each net as far out as the core holds a whole strap, so
# that both sets mirror onto themselves. Offsets count from the core's edge
# to a strap's centre.
set centre [expr {$lane_width / 2}]
set reach [expr {$centre - $core_margin_x - $strap_width / 2}]
set first(VDD) [expr {$centre - floor($reach / $strap_pitch) * $strap_pitch}]
set first(VSS) [expr {$centre - floor($reach / $strap_pitch - 0.5) * $strap_pitch - $strap_pitch / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach net {VDD VSS} {
    set count [expr {int(round(2 * ($centre - $first($net)) / $strap_pitch)) + 1}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -nets $net \
        -offset [expr {$first($net) - $core_margin_x}] -number_of_straps $count -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# Metal5 straps cross each SRAM's upright Metal4 supply pins and reach up to
# the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells [list $cost_bank_master $trace_master] \
    -orient {R0 MX} -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_supplies -floorplanning
check_macros

# The straps of each net mirror onto themselves about the centre line.
set scale [$block getDbUnitsPerMicron]
foreach name {VDD VSS} {
    set centres {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set centres [lsort -integer -unique $centres]
    set mirrored [lsort -integer [lmap x $centres {expr {round($lane_width * $scale) - $x}}]]
    if {$centres ne $mirrored} {
        error "stage stopped: the $name straps are not symmetric about the lane's centre line"
    }
    puts "Strap check: [llength $centres] $name straps, symmetric"
}

save_stage 3_power_grid
