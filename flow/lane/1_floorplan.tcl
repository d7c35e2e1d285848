# ==============================================================================
# 1_floorplan.tcl    Lane outline, SRAMs, hole and pins
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_timing_libraries
read_verilog $build_dir/synth.v
link_design $design

read_constraints constraints/fse_lane.func.sdc
check_constraints

# ------------------------------------------------------------------------------
# Outline and rows
# ------------------------------------------------------------------------------

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $lane_width $lane_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$lane_width - $core_margin_x}] [expr {$lane_height - $core_margin_y}]]

# Tracks follow the cells' grid, not the layers' own pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

set block [ord::get_db_block]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_y1 [expr {$lane_height - $core_margin_y}]

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

proc row_below {y} {
    global core_y0 row_height
    expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}
}

proc master_height {master} {
    expr {[[[ord::get_db] findMaster $master] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set banks [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $cost_bank_master"] {get_full_name $cell}]]
set trace [lmap cell [get_cells -hierarchical -filter "ref_name == $trace_master"] {get_full_name $cell}]
if {[llength $banks] != 2 || [llength $trace] != 1} {
    error "stage stopped: expected two cost banks and one traceback SRAM, found [llength $banks] and [llength $trace]"
}
set bank_height [master_height $cost_bank_master]
set trace_height [master_height $trace_master]

# cost banks facing each other across the cost band, bank 0 on the north edge
set bank0_y [row_below [expr {$core_y1 - $bank_height}]]
set bank1_y [row_below [expr {$bank0_y - 2 * $sram_halo - $cost_band - $bank_height}]]
place_macro -macro_name [lindex $banks 0] -location [list $core_x0 $bank0_y] -orientation R0 -exact
place_macro -macro_name [lindex $banks 1] -location [list $core_x0 $bank1_y] -orientation MX -exact

# traceback back to back with bank 1, pins facing the port band
set trace_y [row_below [expr {$bank1_y - $sram_halo - $trace_height}]]
place_macro -macro_name $trace -location [list $core_x0 $trace_y] -orientation R0 -exact

set port_band [expr {$trace_y - $sram_halo - $core_y0}]
puts [format "SRAMs: bank 0 at y = %.2f, bank 1 at %.2f, traceback at %.2f, port band %.2f um" $bank0_y $bank1_y $trace_y $port_band]

# halos keep cells and rows clear of the macro edges
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    lassign [grow_box [box_of [$inst getBBox]] [microns $sram_halo]] x0 y0 x1 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# ------------------------------------------------------------------------------
# Keep-out hole
# ------------------------------------------------------------------------------

# No cell in the hole or its halo, and no wire or strap below TopMetal2.
lassign [hole_box $hole_halo] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1

# Rows are cut a row's height clear of the hole, so that no cell sits on a
# rail that the obstruction shortens.
set clear_x0 [expr {$x0 - [microns $row_height]}]
set clear_x1 [expr {$x1 + [microns $row_height]}]
set clear_y0 [expr {$y0 - [microns $row_height]}]
set clear_y1 [expr {$y1 + [microns $row_height]}]
foreach row [$block getRows] {
    lassign [box_of [$row getBBox]] row_x0 row_y0 row_x1 row_y1
    if {$row_y1 <= $clear_y0 || $row_y0 >= $clear_y1 || $row_x1 <= $clear_x0 || $row_x0 >= $clear_x1} continue
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {($clear_x0 - $row_x0) / $step}]
    set east_x [expr {$row_x0 + (($clear_x1 - $row_x0 + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_x1 - $east_x) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_x0 $row_y0 $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $row_y0 $orient HORIZONTAL $east_sites $step
    }
}
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    if {[$layer getName] eq $hole_top_layer} break
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set x [expr {$lane_width - $pin_east_offset}]
set index 0
foreach group $pin_groups {
    set ports {}
    foreach pattern $group {
        lappend ports {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    }
    foreach port $ports {
        set layer [lindex $pin_layers [expr {$index % 2}]]
        place_pin -pin_name $port -layer $layer -location [list $x [expr {[lindex $pin_size 1] / 2}]] -pin_size $pin_size
        set x [expr {$x - $pin_pitch}]
        incr index
    }
    set x [expr {$x - $pin_group_gap}]
}
puts [format "Pins: %d on the south edge from x = %.2f to %.2f um" $index [expr {$x + $pin_group_gap + $pin_pitch}] [expr {$lane_width - $pin_east_offset}]]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "stage stopped: ports without a pin: $unplaced"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_macros

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set placeable [expr {($lane_width - 2 * $core_margin_x) * ($lane_height - 2 * $core_margin_y) - ($hole_size + 2 * $hole_halo) ** 2}]
puts [format "Outline: %.2f x %.2f um, utilization %.1f%% (cells and SRAMs %.0f um2 over %.0f um2)" \
    $lane_width $lane_height [expr {100 * $cell_area / $scale / $placeable}] [expr {$cell_area / $scale}] $placeable]

save_stage 1_floorplan
