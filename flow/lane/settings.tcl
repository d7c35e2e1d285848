# ==============================================================================
# settings.tcl    Lane layout settings by stage
# ==============================================================================

set design fse_lane

# Scratch runs may name another build folder.
set build_dir build/fse_lane
if {[info exists ::env(LANE_BUILD)]} {
    set build_dir $::env(LANE_BUILD)
}
# The views are those that sign-off reads: the flow platform's technology,
# cells and SRAMs, then the kit's own SRAMs. The build's copies of SRAM
# Liberty files with a mended load limit come first.
set platform /opt/orfs/flow/platforms/ihp-sg13g2
if {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
set sram_folders [list $build_dir/kit $platform $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# outline
# The first synthesis gives 364,149 um2 of standard cells and 4,631 flops,
# which the scan swap makes 14.5 um2 larger each: A = 431,400 um2. With the
# SRAMs' 393,385 um2 (2 x 784.48 x 191.34 + 784.48 x 118.78) at 52% of the
# placeable area, P = 1,586,100 um2, and the core adds the 220 um hole,
# 48,400 um2. The core is the outline less 4.8 um at the sides and one row
# at top and bottom, in whole sites and rows: core 1500.96 x 1088.64 um,
# outline 1510.56 x 1096.20 um, 52.0% used. The outline was sized against a
# 190 um band (die 1.25:1). With the 150 um band below, the die is
# 3191.12 x 2512.40 um, 1.270:1.
set core_sites       3127
set core_rows        288
set site_width       0.48
set row_height       3.78
set core_margin_x    4.80
set core_margin_y    3.78
set lane_width       [expr {$core_sites * $site_width + 2 * $core_margin_x}]
set lane_height      [expr {$core_rows * $row_height + 2 * $core_margin_y}]

# die
# Two lanes across with the vertical channel and the margins, and two lanes
# up with the horizontal channel, the top's band along the south edge and
# the margins.
set die_margin       60.0
set channel_width    50.0
set band_height      150.0
set die_width        [expr {2 * $lane_width + $channel_width + 2 * $die_margin}]
set die_height       [expr {2 * $lane_height + $channel_width + $band_height + 2 * $die_margin}]

# keep-out hole
# The chip's keep-out is centred 40% in from the die's west edge and a third
# of the way down from its north edge. u_lane0 is the north-west lane, above
# the band, the south lane and the horizontal channel. The centre is put on
# the 5 nm manufacturing grid, since the straps cut at the hole take their
# ends from it.
set lane0_x          $die_margin
set lane0_y          [expr {$die_margin + $band_height + $lane_height + $channel_width}]
set hole_size        200.0
set hole_halo        10.0
set hole_centre_x    [expr {round((0.4 * $die_width - $lane0_x) / 0.005) * 0.005}]
set hole_centre_y    [expr {round((2.0 / 3.0 * $die_height - $lane0_y) / 0.005) * 0.005}]
set hole_top_layer   TopMetal1

# SRAMs
# The two cost banks face each other across the cost band, which holds the
# evaluator's read-modify-write, the forward pass's prefetch and, with the
# logic column east of the SRAMs, the state units. The traceback SRAM lies
# back to back with bank 1 and faces the port band along the south edge.
set cost_bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set trace_master     RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_halo        40.0
set cost_band        200.0

# pins
# South edge, east end, next to the vertical channel. Interfaces run west
# from the clock in this order. Pins alternate between the two layers.
set pin_layers       {Metal2 Metal4}
set pin_pitch        1.92
set pin_group_gap    9.60
set pin_east_offset  19.20
set pin_size         {0.26 1.00}
set pin_groups {
    {clk}
    {rst_n}
    {cam_tdata[*] cam_tvalid cam_tlast cam_tuser cam_tready}
    {prof_req prof_row[*] prof_rvalid prof_rlane[*] prof_rdata[*]}
    {rec_valid rec_data[*] rec_ack}
    {cfg_wr cfg_rd cfg_bcast cfg_lane[*] cfg_addr[*] cfg_wdata[*] cfg_rdata[*] cfg_enable lane_idle lane_id[*]}
    {bist_en bist_addr[*] bist_wr bist_rd bist_data bist_clr bist_fail[*]}
    {test_mode scan_en scan_in[*] scan_out[*]}
}

# tracks
set track_pitch_x    0.48
set track_pitch_y    0.42
set routing_layers   Metal2-Metal5

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_masters {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_chains      4
set scan_band        40.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# TopMetal1 straps are the lane's supply pins. VDD straps lie every
# strap_pitch from the vertical centre line and VSS halfway between, so the
# mirrored lanes match and the top uses the tracks between them.
set rail_width       0.44
set strap_width      5.0
set strap_pitch      100.0
set sram_strap_width 4.0
set sram_strap_pitch 24.0
set sram_strap_offset 6.0

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set placement_density 0.60

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Repair at placement aims past zero, since setup reads worse on global
# routes than on placement estimates.
set place_setup_margin 0.3

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set cts_cluster_size 8
set cts_max_skew     0.15
set cts_setup_margin 0.2

# SRAM clock advance
# The tree may clock the SRAMs this much ahead of the registers, which the
# read path into their capture registers gains and their inputs lose.
set sram_clock_advance 0.0

# hold margins
# The SRAMs' clock pins, of both their ports, take the constraints' 0.05 ns
# of hold uncertainty and 0.1 ns more. A margin of 0.03 ns left the BIST
# address into a cost bank +0.027 ns at the fast corner in sign-off (R10), and
# flat timing reads hold inside a partition a few ps worse than alone.
set hold_margin      0.06
set sram_hold_uncertainty 0.15

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The clock routes on the upper layers, and Metal2 and Metal3 keep the most
# room for the detailed router.
set clock_routing_layers Metal3-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set route_setup_margin 0.1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

set antenna_diode        sg13g2_antennanp
set antenna_ratio_margin 20

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The slow corner is timed at the interconnect's maximum capacitance, 1.12
# times the extraction's, and the fast corner at its minimum, 0.88 times,
# as sign-off times them.
array set rc_scale {slow 1.12 typ 1.0 fast 0.88}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# A run that has not converged by then is stopped (seconds).
set route_iterations 64
set route_time_limit 5400

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill only, since decap cells beside some cells break Metal1 spacing.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# metal fill zones
# TopMetal1 and TopMetal2 fill keeps clear of the top's straps and signal
# corridor over the lane, whose places follow from the top's grid settings.
set top_settings     flow/top/settings.tcl

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Sites are chosen so that every row of the logic column, the cost band and
# the port band lies within the cluster reach of a cluster, and every row of
# the state units' area within the group reach of a gate group. Rows are
# sampled every step and every few rows, and each reach stays that far under
# the floorplan check's 200 and 80 um, so a register between two samples is
# covered too.
set spare_cluster_reach      191.0
set spare_cluster_sampling   {10.0 2}
set spare_group_reach        72.0
set spare_group_sampling     {8.0 2}
set spare_candidate_step     9.6
set spare_candidate_rows     1
set spare_spacing            4.8

# state units' area, from the SRAMs' east edge and the banks' outer edges:
# west, east, south and north margins. The state units' flip-flops lay
# within x 525 to 1364 um and y 312 to 1009 um in both grades' releases and
# first spare layouts.
set spare_state_margins      {270.0 130.0 140.0 70.0}

# pin access: no spare under the signal pins, this far to each side and up
set spare_pin_margin         10.0
set spare_pin_depth          15.0

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# A speed grade's own settings follow and replace those above.
if {[info exists ::env(LANE_GRADE_SETTINGS)] && $::env(LANE_GRADE_SETTINGS) ne ""} {
    source $::env(LANE_GRADE_SETTINGS)
}
