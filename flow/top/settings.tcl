# =============================================================================
# settings.tcl : top-level floorplan and flow settings
# =============================================================================

# -------------------------------------------------------------------- design
set design_name  fse_top
set lane_master  fse_lane
set lane_names   {u_lane0 u_lane1 u_lane2 u_lane3}

# The build folder, netlist and lane views can be moved by the environment.
proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set build_dir    [setting_from_env TOP_BUILD_DIR   build/fse_top]
set netlist      [setting_from_env TOP_NETLIST     $build_dir/synth.v]
set lane_views   [setting_from_env LANE_VIEWS      build/fse_lane/views]
set func_sdc     [setting_from_env TOP_FUNC_SDC    constraints/fse_top.func.sdc]
set thread_count [setting_from_env TOP_THREADS     8]

# -------------------------------------------------------------------- kit
# Cells and technology come from the flow platform, as sign-off reads them.
# SRAM views come from the build's mended copies, then the platform where it
# has them, else from the kit. Every stage times the slow and fast corners.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set corners      {slow fast}
set cell_lib(slow)    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast)    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_names   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set rc_script    $platform_dir/setRC.tcl
set site_name    CoreSite
set dont_use     {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# -------------------------------------------------------------------- floorplan
# The die holds the margins, the 2 x 2 lane cluster with its channels, and
# the top's band along the south edge. Every length is in microns. The band
# is sized for the specification's 52%. The top's cells and SRAMs take about
# 233,000 um2 at placement and 246,000 um2 once routed, so over the core's
# width of 3,071 um a 150 um band is 50.5% used at placement and 53.5% at
# the end. Both SRAMs (118.78 um tall) keep 31 um of rows in front of their
# pins. The road profile SRAM ends short of the vertical channel's foot,
# where the wires of the whole band gather, so that the band has its full
# height there.
set margin              60.0
set channel_max         50.0
set band_height         150.0
set keepout_size        200.0
set keepout_from_west   0.40
set keepout_from_north  [expr {1.0 / 3.0}]
set sram_halo           10.0
set profile_foot_gap    300.0
set lane_halo           2.0

# lane placement: corner of the cluster and orientation
set lane_corner(u_lane0) {west north R0}
set lane_corner(u_lane1) {east north MY}
set lane_corner(u_lane2) {west south R0}
set lane_corner(u_lane3) {east south MY}

# The horizontal channel takes repeaters only, so the placer sees it at
# this density. Its west mouth is left open over this length for the slices
# of cameras 0 and 1, whose pins enter there.
set channel_density     0.25
set channel_mouth       400.0

# -------------------------------------------------------------------- spares
# Every row of the band and of the horizontal channel's west mouth lies
# within the reach of a spare cluster. Rows are sampled every step and every
# few rows, and the reach stays that far under the floorplan check's 300 um,
# so a register between two samples is covered too. The clock trunk keeps a
# margin on each side of the vertical channel's foot.
set spare_reach          290.0
set spare_sampling       {10.0 2}
set spare_candidate_step 9.6
set spare_spacing        4.8
set spare_trunk_margin   10.0
set spare_anchor_gap     40.0

# -------------------------------------------------------------------- routing
# The top's cells stand only in the band, at about half its area, and as a
# few repeaters and clock buffers in the channels. Their pins are reached
# from Metal1 on Metal2, which keeps nine tracks in ten for that. The layers
# above hold no standard cell's pin, and the grid's via stacks on them are
# obstructions that the router sees, so they keep every track. The tightest
# places left are horizontal: the band's rows above the road-profile SRAM,
# where its pins escape, and the junction of the two channels, where the
# north-west lane's wires turn west to its pins. The router
# cuts a region's adjustment from what the layer's has left and rounds each
# gcell down (a region given 0.0 lost a track on every edge, and one of 0.22
# on Metal3 cut 26 tracks to 2), so each layer has one value over the die.
set signal_layers        Metal2-TopMetal1
set layer_adjustments    {Metal2 0.10 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
set pin_layer_vertical   Metal4
set pin_layer_horizontal Metal3

# A speed grade that replaces a released top takes that top's pin shapes
# from its final DEF, so that the two are interchangeable.
set pins_from [setting_from_env TOP_PINS_FROM ""]

# -------------------------------------------------------------------- grid
set rail_width          0.44
set strap2_pitch_target 90.0
set strap2_width        16.0
set strap1_width        6.0
set strap1_space_min    4.0
set channel_strap_width 16.0
set trunk_gap           5.0
set keepout_strap_width 12.0

# Metal5 over the SRAMs is the band's only horizontal layer there, and it
# carries the wires that leave the road-profile SRAM's 400 pins and pass
# along the band. Straps at 40 um cross each SRAM supply pin three times
# and leave seven tracks in eight free.
set sram_strap_width    2.0
set sram_strap_pitch    40.0

# The north lanes' pins span 320 um from the vertical channel. Within this
# distance of the channel the top runs no TopMetal1 strap of its own over
# the lanes, so that the north lanes' wires come down over the south lanes
# there.
set signal_corridor     350.0

# -------------------------------------------------------------------- placement
set place_density       0.60
set port_depth          120.0
set port_regions {
    north_cameras {cam0_* cam1_*}
    south_cameras {cam2_* cam3_*}
    result        {res_*}
}
set region_modules(north_cameras) {g_cam[0] g_cam[1]}
set region_depth(north_cameras)   $channel_mouth
set setup_margin        0.0

# -------------------------------------------------------------------- clock tree
# The core clock reaches the lanes over a trunk of its own up the vertical
# channel. It forks halfway between the two rows of lane clock pins, so both
# rows see the same cells and wire. The tree builder clocks the top's own
# registers, and the earlier of the two sides is then delayed at its root
# until the top's registers meet the middle of the lanes' insertion delay.
set trunk_cell          sg13g2_buf_16
set tap_cell            sg13g2_buf_8
set trunk_segment       300.0
set tree_cluster_size   8
set mouth_region        north_cameras
set mouth_cell          sg13g2_buf_8
set tree_max_skew       0.20
set balance_cells       {sg13g2_dlygate4sd3_1 sg13g2_buf_4}
set balance_corner      slow
set hold_margin         0.10

# -------------------------------------------------------------------- global route
# Setup is repaired on the global routes with some slack in hand, since the
# detailed routes run longer. Hold gets a wider margin than at the tree,
# because the input ports' budgets count from a register that sign-off picks
# again on its own extraction, and at the fast corner the camera port
# registers are clocked up to 0.15 ns after it.
set route_congestion_rounds 50
set route_setup_margin  0.10
set route_hold_margin   0.20
set antenna_cell        sg13g2_antennanp
set antenna_ratio_margin 20

# -------------------------------------------------------------------- detailed route
# A route that does not close ends at the iteration or time limit, and the
# stage then stops on the markers left. Fill is plain, since decap cells
# beside some cells break the Metal1 spacing rule.
set route_iterations    64
set route_time_limit    5400
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# -------------------------------------------------------------------- parasitics
# The slow corner is timed at the interconnect's maximum capacitance, 1.12
# times the extraction's, and the fast corner at its minimum, 0.88 times,
# as sign-off times them.
array set rc_scale {slow 1.12 typ 1.0 fast 0.88}

# -------------------------------------------------------------------- procedures
proc sram_view {name kind suffix} {
    foreach folder [list $::build_dir/kit $::platform_dir $::kit_dir] {
        if {[file exists $folder/$kind/$name$suffix]} { return $folder/$kind/$name$suffix }
    }
    error "no $kind view of $name"
}

proc read_abstracts {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach name $::sram_names { read_lef [sram_view $name lef .lef] }
    read_lef $::lane_views/$::lane_master.lef
}

proc read_timing_views {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        read_liberty -corner $corner $::cell_lib($corner)
        foreach name $::sram_names { read_liberty -corner $corner [sram_view $name lib _$::sram_corner($corner).lib] }
        read_liberty -corner $corner $::lane_views/${::lane_master}_$corner.lib
    }
}

# Reads an SDC and stops on any query that matches nothing.
proc read_checked_sdc {path} {
    set queries {get_ports get_pins get_cells get_clocks get_nets}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unchecked_QUERY {*}$args]
            if {![llength $found]} { error "constraint matches nothing: QUERY $args" }
            return $found
        }]
    }
    set failed [catch { read_sdc $path } message]
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$failed} { error "$path: $message" }
}

# An input port that drives nothing is no endpoint, but the timer lists it
# as an unconstrained one once its delay counts from a register's clock
# pin. Such ports alone are let pass.
proc stop_unless_constrained {} {
    with_output_to_variable report { set clean [check_setup -verbose] }
    puts -nonewline $report
    if {$clean} return
    set faults {}
    set kind ""
    foreach line [split $report \n] {
        if {[regexp {^Warning: There (?:are|is) [0-9]+ (.*)\.$} $line -> kind] || [string trim $line] eq ""} continue
        if {[regexp {^\[(INFO|WARNING) } $line]} continue
        set name [string trim $line]
        set port [[ord::get_db_block] findBTerm $name]
        if {[string match "unconstrained endpoint*" $kind] && $port ne "NULL" && [$port getIoType] eq "INPUT"
            && ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} continue
        lappend faults "$kind: $name"
    }
    if {[llength $faults]} { error "unconstrained endpoints or ports: [lrange $faults 0 9]" }
}

proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc boxes_overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
proc box_inside {inner outer} {
    lassign $inner ix1 iy1 ix2 iy2
    lassign $outer ox1 oy1 ox2 oy2
    expr {$ix1 >= $ox1 && $iy1 >= $oy1 && $ix2 <= $ox2 && $iy2 <= $oy2}
}

# The keep-out is the floorplan's only routing obstruction on TopMetal1.
proc keepout_box {} {
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "TopMetal1"} { return [box_of $obstruction] }
    }
    error "the keep-out obstruction is missing"
}

# Every macro is fixed, inside the core, on the manufacturing grid, apart
# from the others, in its planned orientation, and clear of the keep-out,
# which only u_lane0 may cover, with its hole.
proc check_macros {} {
    set block   [ord::get_db_block]
    set area    [$block getCoreArea]
    set core    [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    set grid    [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
    set keepout [keepout_box]
    set macros  [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
    set faults  {}
    foreach inst $macros {
        set name [$inst getName]
        set box  [box_of $inst]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        if {![box_inside $box $core]} { lappend faults "$name leaves the core" }
        if {[lindex $box 0] % $grid || [lindex $box 1] % $grid} { lappend faults "$name is off the manufacturing grid" }
        if {$name ne "u_lane0" && [boxes_overlap $box $keepout]} { lappend faults "$name overlaps the keep-out" }
        foreach other $macros {
            if {[$other getId] > [$inst getId] && [boxes_overlap $box [box_of $other]]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    foreach name $::lane_names {
        set expected [lindex $::lane_corner($name) 2]
        if {[[$block findInst $name] getOrient] ne $expected} { lappend faults "$name is not $expected" }
    }
    foreach inst $macros {
        if {[[$inst getMaster] getName] in $::sram_names && [$inst getOrient] ne "MX"} {
            lappend faults "[$inst getName] does not face its pins north"
        }
    }
    if {![box_inside $keepout [box_of [$block findInst u_lane0]]]} { lappend faults "the keep-out is not inside u_lane0" }
    if {[llength $faults]} { error "illegal macros:\n  [join $faults "\n  "]" }
}

proc check_supplies {} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $unconnected]} { error "unconnected supply pins: [lrange $unconnected 0 9]" }
}

proc load_stage {checkpoint} {
    read_db $checkpoint
    read_timing_views
    read_checked_sdc $::func_sdc
    stop_unless_constrained
    source $::rc_script
    restore_cut_resistance $::tech_lef
    set_dont_use $::dont_use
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

proc to_microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# x span of a master shape once its lane is placed
proc lane_span {lane x1 x2} {
    set origin [[$lane getBBox] xMin]
    set width  [[$lane getMaster] getWidth]
    if {[$lane getOrient] in {MY R180}} {
        return [list [to_microns [expr {$origin + $width - $x2}]] [to_microns [expr {$origin + $width - $x1}]]]
    }
    list [to_microns [expr {$origin + $x1}]] [to_microns [expr {$origin + $x2}]]
}

proc lane_strap_spans {lane} {
    set spans {}
    foreach mterm [[$lane getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach pin [$mterm getMPins] {
            foreach box [$pin getGeometry] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
                lappend spans [lane_span $lane [$box xMin] [$box xMax]]
            }
        }
    }
    lsort -real -index 0 [lsort -unique $spans]
}

proc apply_routing_settings {} {
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# ---- clock figures
# Shortest and longest clock tree paths inside the lane, from its view. A
# table by the clock's slew gives its first value, that of a sharp edge.
proc lane_tree_paths {corner} {
    set file [open $::lane_views/${::lane_master}_$corner.lib]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\}\]*values\\(\"(\[-0-9.eE\]+)" $text -> value]} {
            error "the lane's $corner view has no ${kind}_clock_tree_path"
        }
        lappend values $value
    }
    return $values
}

# Rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.eE]+):([-0-9.eE]+)} $text -> early late]} {
        error "no clock arrival at $pin: $text"
    }
    expr {($early + $late) / 2}
}

# Core clock across the hierarchy: the top's registers and SRAMs, and each
# lane's registers at its pin's arrival plus its own tree's span.
proc report_clock_tree_figures {path} {
    set lines {}
    foreach corner $::corners {
        set top {}
        foreach pin [all_registers -rise_clock clk -clock_pins] {
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] eq $::lane_master} continue
            lappend top [clock_arrival $pin $corner]
        }
        lassign [lane_tree_paths $corner] inner_min inner_max
        set lanes {}
        foreach name $::lane_names {
            set arrival [clock_arrival $name/clk $corner]
            lappend lanes [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}]
        }
        set all [concat $top $lanes]
        lappend lines [format "%s: top registers %.3f to %.3f ns (mean %.3f), lane registers %.3f to %.3f ns, insertion %.3f ns, skew %.3f ns" \
            $corner [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] \
            [tcl::mathfunc::min {*}$lanes] [tcl::mathfunc::max {*}$lanes] \
            [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
        with_output_to_variable text {
            report_clock_latency -scenes $corner -include_internal_latency -digits 3
            report_clock_skew -scenes $corner -include_internal_latency -digits 3
        }
        append details $text
    }
    set file [open $path w]
    puts $file "core clock across the hierarchy (flat targets: insertion 5.1 ns, skew 0.7 ns)"
    puts $file [join $lines \n]
    puts $file $details
    close $file
    puts [join $lines \n]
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
    write_db  $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}
