# =============================================================================
# floorplan.tcl : top outline, lanes, SRAMs, keep-out and pins
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $build_dir

# -------------------------------------------------------------------- design
read_abstracts
read_timing_views
read_verilog $netlist
link_design $design_name
read_checked_sdc $func_sdc
stop_unless_constrained
set_dont_use $dont_use

# -------------------------------------------------------------------- outline
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc dbu {value}     { expr {round($value * $::dbu)} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

set lane         [[ord::get_db] findMaster $lane_master]
set lane_width   [microns [$lane getWidth]]
set lane_height  [microns [$lane getHeight]]
foreach library [[ord::get_db] getLibs] {
    if {[set site [$library findSite $site_name]] ne "NULL"} break
}
set site_width   [microns [$site getWidth]]
set row_height   [microns [$site getHeight]]

# The north lanes stand a whole number of TopMetal2 pitches above the south
# ones, so that the straps cross every lane at the same points. The channel
# shrinks from its maximum until the pitch lands on the manufacturing grid.
set grid_step    [dbu 0.005]
set pitch_count  [expr {round(($lane_height + $channel_max) / $strap2_pitch_target)}]
set lane_step    [expr {[dbu $lane_height] + [dbu $channel_max]}]
set lane_step    [expr {$lane_step - $lane_step % $grid_step}]
while {$lane_step % ($pitch_count * $grid_step) != 0} { incr lane_step -$grid_step }
set strap2_pitch [microns [expr {$lane_step / $pitch_count}]]
set channel_y    [expr {[microns $lane_step] - $lane_height}]

# Rows start on the site grid, and lane x origins stay on the Metal2 tracks,
# also after the east lanes' mirror. The die keeps the full margins round the
# lanes, and the core reaches past them to its next whole row and site.
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
set core_left    [snap_up $margin $site_width]
set core_bottom  [snap_up $margin $row_height]
set west_x       $core_left
set east_right   [snap_down [expr {$west_x + 2 * $lane_width + $channel_max}] $site_width]
set east_x       [expr {$east_right - $lane_width}]
set channel_x    [expr {$east_x - $west_x - $lane_width}]
set south_y      [expr {$core_bottom + $band_height}]
set north_y      [expr {$south_y + $lane_height + $channel_y}]
set core_right   [expr {$core_left + [snap_up [expr {$east_right - $core_left}] $site_width]}]
set core_top     [expr {$core_bottom + [snap_up [expr {$north_y + $lane_height - $core_bottom}] $row_height]}]
set die_width    [expr {$east_right + $margin}]
set die_height   [expr {$north_y + $lane_height + $margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# -------------------------------------------------------------------- tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# -------------------------------------------------------------------- lanes
foreach name $lane_names {
    lassign $lane_corner($name) column row orientation
    set x [expr {$column eq "west" ? $west_x : $east_x}]
    set y [expr {$row eq "south" ? $south_y : $north_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# -------------------------------------------------------------------- SRAMs
# Both SRAMs sit on the band's south side, mirrored so that their pins face
# north into the band. The road profile ends at the foot of the vertical
# channel, leaving the clock entry below the channel free. The result buffer
# stops one port region and its halo short of the band's east end, so that
# the result port registers stand between it and their pins at the band's
# full height. The rows above the buffer are too few for them.
proc find_instances {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    if {![llength $found]} { error "no instance of $master_name" }
    return $found
}
set profile_sram [lindex [find_instances RM_IHPSG13_1P_256x64_c2_bm_bist] 0]
set result_sram  [lindex [find_instances RM_IHPSG13_1P_256x32_c2_bm_bist] 0]
set profile_width [microns [[$profile_sram getMaster] getWidth]]
set result_width  [microns [[$result_sram getMaster] getWidth]]
set profile_x [snap_down [expr {$west_x + $lane_width - $profile_foot_gap - $profile_width}] $site_width]
set result_x  [snap_down [expr {$core_right - $port_depth - $sram_halo - $result_width}] $site_width]
place_macro -macro_name [$profile_sram getName] -location [list $profile_x $core_bottom] -orientation MX -exact
place_macro -macro_name [$result_sram getName]  -location [list $result_x $core_bottom]  -orientation MX -exact

# -------------------------------------------------------------------- rows and halos
cut_rows -halo_width_x $lane_halo -halo_width_y $lane_halo
foreach sram [list $profile_sram $result_sram] {
    set box [$sram getBBox]
    set x1 [expr {[microns [$box xMin]] - $sram_halo}]
    set x2 [expr {[microns [$box xMax]] + $sram_halo}]
    set y2 [expr {[microns [$box yMax]] + $sram_halo}]
    create_blockage -region [list $x1 $core_bottom $x2 $y2]
}

# The vertical channel's tracks are kept for the north lanes' wires, which
# a repeater there would draw down from TopMetal1, so it takes no cell but
# the clock trunk's. The horizontal channel takes repeaters only, and its
# west mouth stays open for the slices of cameras 0 and 1.
set vertical_channel [list [expr {$west_x + $lane_width}] $south_y $east_x $core_top]
create_blockage -region $vertical_channel
set channel_bottom   [expr {$south_y + $lane_height}]
set west_channel     [list [expr {$west_x + $channel_mouth}] $channel_bottom [expr {$west_x + $lane_width}] $north_y]
set east_channel     [list $east_x $channel_bottom $east_right $north_y]
foreach channel [list $west_channel $east_channel] {
    create_blockage -region $channel -max_density [expr {round(100 * $channel_density)}]
}

# -------------------------------------------------------------------- keep-out
# The process and thermal monitor's keep-out takes no cells, SRAMs or straps
# below TopMetal2. It lands on u_lane0's hole.
# The blockages are widened to the manufacturing grid, so that they cover
# the exact keep-out.
set keepout_x [expr {$keepout_from_west * $die_width - $keepout_size / 2}]
set keepout_y [expr {(1.0 - $keepout_from_north) * $die_height - $keepout_size / 2}]
set keepout   [list [snap_down $keepout_x 0.005] [snap_down $keepout_y 0.005] \
    [snap_up [expr {$keepout_x + $keepout_size}] 0.005] [snap_up [expr {$keepout_y + $keepout_size}] 0.005]]
create_blockage -region $keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value $keepout { dbu $value }]
}

# -------------------------------------------------------------------- pins
# Cameras 0 and 1 enter at the mouth of the horizontal channel, cameras 2 and
# 3 at the band. The result stream leaves the east edge past its SRAM. The bus,
# TAP and test pins lie west of the road profile SRAM, and the core clock and
# reset below the vertical channel.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        if {![llength $matched]} { error "no port matches $pattern" }
        lappend names {*}$matched
    }
    return $names
}
set camera_fields {cam%d_tdata[*] cam%d_tvalid cam%d_tlast cam%d_tuser cam%d_tready}
proc camera_ports {cameras} {
    set patterns {}
    foreach camera $cameras { foreach field $::camera_fields { lappend patterns [format $field $camera] } }
    port_names $patterns
}
set band_top      $south_y
set channel_mouth [list [expr {$south_y + $lane_height}] $north_y]
set south_pins_x  [list [expr {$core_left + 20}] [expr {$profile_x - 20}]]
set clock_pins_x  [list [expr {$west_x + $lane_width}] $east_x]

set_io_pin_constraint -group -order -pin_names [camera_ports {0 1}] \
    -region left:[join $channel_mouth -]
set_io_pin_constraint -group -order -pin_names [camera_ports {2 3}] \
    -region left:$core_bottom-$band_top
set_io_pin_constraint -group -order -pin_names [port_names {res_tdata[*] res_tvalid res_tlast res_tready}] \
    -region right:$core_bottom-$band_top
set_io_pin_constraint -group -order -pin_names [port_names {clk rst_n}] \
    -region bottom:[join $clock_pins_x -]
set_io_pin_constraint -group -order -region bottom:[join $south_pins_x -] -pin_names [port_names {
    hclk hresetn ahb_hsel ahb_hwrite ahb_hready ahb_htrans[*] ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
    ahb_haddr[*] ahb_hwdata[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp
    tck tms tdi tdo trst_n test_mode scan_en scan_in[*] scan_out[*]}]
if {$pins_from eq ""} {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
    # Every signal pin of the released top's DEF is placed again as it stands
    # there: one shape, placed upright, its size and centre in microns.
    set file [open $pins_from]
    set pins_text [read $file]
    close $file
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $pins_text -> pins_section]} {
        error "stage stopped: $pins_from has no PINS section"
    }
    set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set placed {}
    foreach entry [split [string map [list "\n    - " "\x01"] $pins_section] "\x01"] {
        if {![regexp {^(\S+) \+ NET} [string trim $entry " -\n"] -> name] || [string match "*SPECIAL*" $entry]} continue
        if {![regexp {\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
                $entry -> layer x0 y0 x1 y1 x y]} {
            error "stage stopped: pin $name of $pins_from is not one upright shape"
        }
        place_pin -pin_name $name -layer $layer -pin_size [list [expr {($x1 - $x0) / $unit}] [expr {($y1 - $y0) / $unit}]] \
            -location [list [expr {($x + ($x0 + $x1) / 2.0) / $unit}] [expr {($y + ($y0 + $y1) / 2.0) / $unit}]] \
            -force_to_die_boundary
        lappend placed $name
    }
    set missing {}
    foreach port [get_ports *] {
        if {[get_full_name $port] ni $placed} { lappend missing [get_full_name $port] }
    }
    if {[llength $missing]} {
        error "stage stopped: $pins_from places no pin for [join $missing {, }]"
    }
    puts "Pins: [llength $placed] placed as in $pins_from"
}

# -------------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$}      -power
add_global_connection -net VDD -pin_pattern {^VDD!$}     -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}      -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}     -ground
global_connect

# -------------------------------------------------------------------- checks
check_macros
check_supplies

# -------------------------------------------------------------------- report
puts [format "die %.2f x %.2f um, ratio %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "lane %.2f x %.2f um, channels %.2f (vertical) and %.2f (horizontal)" $lane_width $lane_height $channel_x $channel_y]
puts [format "TopMetal2 pitch %.3f um, keep-out at %.2f %.2f" $strap2_pitch $keepout_x $keepout_y]
foreach name $lane_names {
    set inst [$block findInst $name]
    set box [box_of $inst]
    puts [format "%s %s at %.3f %.3f" $name [$inst getOrient] [microns [lindex $box 0]] [microns [lindex $box 1]]]
}
set lane0_box [box_of [$block findInst u_lane0]]
puts [format "keep-out in u_lane0's frame: %.2f %.2f to %.2f %.2f" \
    [expr {$keepout_x - [microns [lindex $lane0_box 0]]}] [expr {$keepout_y - [microns [lindex $lane0_box 1]]}] \
    [expr {$keepout_x + $keepout_size - [microns [lindex $lane0_box 0]]}] [expr {$keepout_y + $keepout_size - [microns [lindex $lane0_box 1]]}]]

save_stage 1_floorplan
