# ==============================================================================
# spare_cells.tcl    Spare clusters and gate groups for metal-only fixes
# ==============================================================================

# ------------------------------------------------------------------------------
# Content
# ------------------------------------------------------------------------------

# role, master and row of each cell, in placing order along its row
set spare_cluster_cells {
    flop0   sg13g2_dfrbp_1  0
    tiehi   sg13g2_tiehi    0
    tielo0  sg13g2_tielo    0
    flop1   sg13g2_dfrbp_1  0
    inv0    sg13g2_inv_2    1
    inv1    sg13g2_inv_2    1
    buf0    sg13g2_buf_4    1
    nand3_0 sg13g2_nand3_1  1
    nand2_0 sg13g2_nand2_1  1
    tielo1  sg13g2_tielo    1
    nand2_1 sg13g2_nand2_1  1
    nor2_0  sg13g2_nor2_1   1
    nor2_1  sg13g2_nor2_1   1
    xor2_0  sg13g2_xor2_1   1
    tielo2  sg13g2_tielo    1
    mux2_0  sg13g2_mux2_1   1
    a21oi_0 sg13g2_a21oi_1  1
    tielo3  sg13g2_tielo    1
    o21ai_0 sg13g2_o21ai_1  1
}

# The library's fanout limit of 8 holds for tie outputs too, so the 27
# inputs tied low share four tie cells.
set spare_cluster_ties {
    tiehi  {flop0/RESET_B flop1/RESET_B}
    tielo0 {flop0/D flop1/D inv0/A inv1/A buf0/A nand3_0/A nand3_0/B nand3_0/C}
    tielo1 {nand2_0/A nand2_0/B nand2_1/A nand2_1/B nor2_0/A nor2_0/B nor2_1/A nor2_1/B}
    tielo2 {xor2_0/A xor2_0/B mux2_0/A0 mux2_0/A1 mux2_0/S a21oi_0/A1 a21oi_0/A2 a21oi_0/B1}
    tielo3 {o21ai_0/A1 o21ai_0/A2 o21ai_0/B1}
}

# state units' gate groups, one row each, at two and four times drive
set spare_group_cells {
    inv0    sg13g2_inv_2    0
    nand2_0 sg13g2_nand2_2  0
    tielo0  sg13g2_tielo    0
    nor2_0  sg13g2_nor2_2   0
    inv1    sg13g2_inv_4    0
    buf0    sg13g2_buf_4    0
}

set spare_group_ties {
    tielo0 {inv0/A nand2_0/A nand2_0/B nor2_0/A nor2_0/B inv1/A buf0/A}
}

# A spare flip-flop is placed at its scan twin's width, since the swap
# keeps its place.
set spare_scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1}

# ------------------------------------------------------------------------------
# Footprint
# ------------------------------------------------------------------------------

proc spare_master_width {master} {
    set name $master
    if {[dict exists $::spare_scan_twins $master]} {
        set name [dict get $::spare_scan_twins $master]
    }
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "stage stopped: no master $name for the spares"
    }
    $found getWidth
}

# width and row count of a cluster or group, in database units
proc spare_footprint {cells} {
    set widths {}
    foreach {role master row} $cells {
        dict incr widths $row [spare_master_width $master]
    }
    list [tcl::mathfunc::max {*}[dict values $widths]] [dict size $widths]
}

proc spare_area {cells} {
    lassign [spare_footprint $cells] width rows
    set height [[[ord::get_db] findMaster sg13g2_inv_2] getHeight]
    set area 0
    foreach {role master row} $cells {
        incr area [expr {[spare_master_width $master] * $height}]
    }
    return $area
}

# ------------------------------------------------------------------------------
# Placement and ties
# ------------------------------------------------------------------------------

# orientation of the row whose lower edge is at y and which holds x
proc spare_row_orient {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
            return [$row getOrient]
        }
    }
    error "stage stopped: no row at ([expr {$x}], [expr {$y}]) for a spare"
}

# Cells of one cluster or group, named PREFIX_ROLE, abut along their rows
# from the lower-left corner X Y. The flip-flops take CLOCK. Each tie cell
# drives its listed inputs on a net of its own, and every other output is
# left open. All are fixed (FIRM, FIXED in the DEF).
proc place_spares {prefix cells ties x y clock} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set height [[$db findMaster sg13g2_inv_2] getHeight]
    set next {}
    set made {}
    foreach {role master row} $cells {
        set row_y [expr {$y + $row * $height}]
        if {![dict exists $next $row]} {
            dict set next $row $x
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
        if {$inst eq "NULL"} {
            error "stage stopped: ${prefix}_$role could not be made"
        }
        $inst setOrient [spare_row_orient $block [dict get $next $row] $row_y]
        $inst setLocation [dict get $next $row] $row_y
        $inst setPlacementStatus FIRM
        dict incr next $row [spare_master_width $master]
        dict set made $role $inst
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            $clock_pin connect $clock
        }
    }

    foreach {tie loads} $ties {
        set tie_inst [dict get $made $tie]
        set output [lindex [lmap iterm [$tie_inst getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : [continue]}
        }] 0]
        set suffix [expr {$tie eq "tiehi" ? "hi" : "lo[string range $tie 5 end]"}]
        set net [odb::dbNet_create $block ${prefix}_$suffix]
        $output connect $net
        foreach load $loads {
            lassign [split $load /] role pin
            [[dict get $made $role] findITerm $pin] connect $net
        }
    }
    dict values $made
}

# ------------------------------------------------------------------------------
# Holding the spares
# ------------------------------------------------------------------------------

proc spare_instances {} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match spare_* [$inst getName]] ? $inst : [continue]}
    }
}

proc spare_flop {inst} {
    expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

# Spares are kept out of every repair, resize, buffer and tie sharing once
# the scan swap and the stitch have made their last connections. The
# flip-flops are let go while the clock tree connects them.
proc hold_spares {} {
    foreach inst [spare_instances] {
        $inst setDoNotTouch 1
        if {![spare_flop $inst]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    $net setDoNotTouch 1
                }
            }
        }
    }
}

proc free_spare_flops {} {
    foreach inst [spare_instances] {
        if {[spare_flop $inst]} {
            $inst setDoNotTouch 0
        }
    }
}
