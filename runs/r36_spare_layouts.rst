.. ============================================================================
.. r36_spare_layouts.rst : first spare layouts at both grades, site choice
.. ============================================================================

==========================================================
R36 Release 1.3: first spare layouts, site choice and ties
==========================================================

The four spare levels were built from synthesis in the working build, with
the spare stage between the floorplan and the scan swap (``make spare`` and
``make spare-133``, folders ``build/fse_lane_spare``, ``build/fse_top_spare``,
``build/fse_lane_spare_133`` and ``build/fse_top_spare_133``), at eight
threads, each lane flow in about four minutes and each top in about six, metal
fill included. The spare stage was changed four times between builds, as
below. The floorplan check with its spare rules ran on each placed layout,
and the sign-off command ran on the first 120 MHz lane and the 120 MHz top
with ``--only`` and the logic and timing checks that the spares could touch.
The layouts judged at the end of this record are those of the flow as
committed with this record.

Cluster ties
============

The specification gave a cluster one ``tielo`` for all 27 inputs tied low.
The library's ``default_max_fanout`` of 8 holds for tie outputs too, so a
cluster has four ``tielo`` cells of at most 8 loads each (review finding
SP-5). The floorplan check's tie rule counts the loads, and sign-off's
``electrical`` check passed on both layouts that it judged, with no entry of
its own for the spares.

Site choice
===========

The stage samples every row of a region, lists the free sites where a
cluster or group fits on whole rows, and takes the sites that cover the most
samples still uncovered within the reach until none is left. Its reaches are
kept under the floorplan check's by the sampling step, so that a register
between two samples is covered too (191 against 200 um, 72 against 80 um and
290 against 300 um). The changes and their figures at placement, against the
function's placed cells, are listed below.

====  ==============================================  ========  =======  ==========  ============================
Step  Stage                                           Clusters  Groups   Spare area  Floorplan check
====  ==============================================  ========  =======  ==========  ============================
1     groups of 10 cells, rows sampled every 15 um    31        80       3.7%        area over 3%
      and every fourth row, reach 185 um
2     groups of 6 cells at X2 and X4, finer sampling  26        61       2.52%       lane PASS at 120 MHz; 11
      (10 um, every second row), sites made                                          state-unit flip-flops of the
      redundant by later ones dropped                                                133 MHz lane 82 to 112 um
                                                                                     from a group
3     state units' area reaching 140 um below bank 1  28        65       2.70%       PASS at both grades
      in place of 80 um; rows under the spares'
      keep-outs sampled too
====  ==============================================  ========  =======  ==========  ============================

The 133 MHz lane placed eleven ``candidate`` and ``third_value`` flip-flops
of state units 0 and 2 at y 312 to 327 um, below the state units' area of
step 2 (from y 347.76 um), where releases 1.1 and 1.2 had placed none. The
area now starts 140 um below bank 1 (y 287.14 um). Step 2 also left out of
the samples the rows under the spares' own keep-outs, where registers can
still stand: 60 flip-flops under the lane's signal pins and 56 in the band
at the foot of the vertical channel, up to 20 and 50 um from a sample. The
samples now cover them, and only the sites keep out.

At the top, the same choice took 11 clusters, 3.11% of the function's
103,348 um2 of placed cells. Along the band it took two clusters at nearly
the same x at several places, one low and one high in the band. The band is
a strip, so the top now sweeps it from the west: of the sites that cover the
westmost row still uncovered, it takes the one that leaves the next
uncovered row furthest east. That took 9 clusters, 2.54%: the three anchored
ones (bridge and register file on ``hclk``, the TAP on ``tck``), five more on
``clk`` along the band and one at the horizontal channel's mouth.

Layouts
=======

The placed layouts of the flow as committed, with clusters in red, gate
groups in orange and the state units' flip-flops in cyan (133 MHz lane, and
the 120 MHz top):

.. image:: images/r36_lane_spares.png
   :width: 520

.. image:: images/r36_top_spares.png
   :width: 520

Lines from the floorplan check, 133 MHz lane and 120 MHz top::

    PASS utilization 53.3% against 52% +/- 4 (the function's standard cells 451530 um2 and SRAMs 393385 um2 ...)
    PASS utilization.with_spares 54.1% with the spares' 12189 um2 over the same area
    PASS spares.area 2.70% against 1% to 3% (spares 12189 um2 in 28 clusters and 65 gate groups, ...)
    PASS spares.coverage 28 clusters (and 65 gate groups), 4631 functional flip-flops; the worst,
         u_cost_image.g_bank[0].u_bank.rdata[40]$_DFF_P_, is 197.4 um from spare_c23 (at most 200 um)
    PASS spares.coverage_state 65 gate groups, 1100 state-unit flip-flops; the worst,
         u_viterbi.g_unit[1].u_state.candidate[6][1]$_DFF_P_, is 74.8 um from spare_g2 (at most 80 um)
    PASS spares.area 2.54% against 1% to 3% (spares 2629 um2 in 9 clusters and 0 gate groups, ...)
    PASS spares.coverage 9 clusters (and 0 gate groups), 1072 functional flip-flops; the worst,
         u_road_profile.u_table.rdata[41]$_DFF_P_, is 283.5 um from spare_c1 (at most 300 um)
    PASS spares.clocks both flip-flops of every cluster on one clock port, on chains of that clock, ...: clk 6, hclk 2, tck 1

Every spare rule passed at all four levels: names, content, ties, open
outputs, fixed places, area, both coverages, keep-outs and clocks. The
check's two broken layouts, written from the 120 MHz top by
``scripts/spare_faults.py``, failed as they must::

    PASS faults.channel spares.keepout FAIL on build/spare_faults/channel.def: spare_c0 in the vertical channel (19 cells)
    PASS faults.missing_cell spares.content FAIL on build/spare_faults/missing_nand3.def: 1 of 9 clusters and groups differ
         from their plan, spare_c0 without nand3_0

Timing and routing
==================

The flow's own figures at its final stage (extracted, slow corner setup and
fast corner hold) are given below beside those of the releases' layouts of
R34. Every global route ended without overflow.

==================  ===============  ===============  ===============  ===============
Level               Setup, spares    Hold, spares     Setup, release   Hold, release
==================  ===============  ===============  ===============  ===============
lane, 120 MHz       +0.90 ns         +0.05 ns         +0.78 ns (1.1)   +0.08 ns (1.1)
lane, 133 MHz       +0.27 ns         +0.06 ns         +0.28 ns (1.2)   +0.05 ns (1.2)
top, 120 MHz        +1.041 ns        +0.044 ns        +1.237 ns (1.1)  +0.042 ns (1.1)
top, 133 MHz        +0.693 ns        +0.059 ns        +0.659 ns (1.2)  +0.036 ns (1.2)
==================  ===============  ===============  ===============  ===============

Lines from the sign-off command's ``--only`` runs on the first 120 MHz lane
(26 clusters, 61 groups) and on the 120 MHz top::

    PASS  structure    7 of 7 items passed, 12 s
    PASS  equiv        6 of 6 items passed, 43 s
    PASS  electrical   19 of 19 items passed, 53 s
    PASS  slack        39 of 39 items passed, 53 s
    PASS  frozen       4 of 4 items passed, 54 s
    PASS  rtl          6 of 6 items passed, 61 s
    SIGNOFF PARTIAL fse_lane_spare (not signed off): 9 passed; ...
    PASS  equiv        6 of 6 items passed, 16 s
    PASS  slack        45 of 45 items passed, 17 s
    SIGNOFF PARTIAL fse_top_spare (not signed off): 12 passed; ...

The spares need no ``[[allow]]``: ``structure`` takes cells that drive
nothing as unloaded, not as faults, and ``equiv`` and ``rtl`` prove the
netlists with ``scan_en`` low, where the spares reach no output. The lane's
own equivalence proof (``tools/equiv_lane.sh``) proved the spare lane's
placed netlist equal to the RTL.

What is left
============

The tie nets do not keep to Metal1 and Metal2. The flow routes signals on
Metal2 and above, Metal2 runs upright and Metal3 across, so a tie that holds
gates along its row takes a Metal3 segment. In the 120 MHz lane 155 of 205
tie nets reach Metal3 and 50 stay on Metal1 and Metal2; at the 120 MHz top
28 of 45 reach Metal3. Every tie net stays within its cluster, and the
spare-cell list gives each input's tie and its layers, so a fix cuts it on
Metal2 or Metal3 next to the cell. The router has no limit of layers for
single nets, and this is listed in the README.
