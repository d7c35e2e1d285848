.. ============================================================================
.. r18_lane_views.rst : the lane's views checked against the lane
.. ============================================================================

=============================================
R18 The lane's views checked against the lane
=============================================

The top is timed with each lane as an abstract and one Liberty view a
corner. This run checks both views against the lane itself, on the layouts
and sign-off runs of R15 (lane final database of 12:45, top of 12:46, both
sign-off runs of 13:14 at the latest), with the scripts of commit 737c872. It
also gathers the hand-off set.

Timing views against flat timing
================================

``make boundary-timing`` times the functional mode at the slow and at the
fast corner, one corner a session, with the top's sign-off parasitics. The
first session of each corner has the lanes as their view and picks the ten
worst setup and the ten worst hold paths on ``clk`` that cross a lane
boundary: from a top register into a lane input, or from a lane output to a
top register. The lanes' reset inputs, which the constraints bound by a
maximum delay, and paths from or to the top's ports are left out. The second
session links both netlists flat with each level's sign-off parasitics and
times the same paths, from the same top register or through the same lane
output, through the same lane pin, to the same top register or into the lane.

The check fails when a view slack and its flat slack differ by more than
5 ps. That bound is a tenth of the specification's 50 ps hold uncertainty,
so that hold repaired at the top on the views keeps the margin left for the
clock. With the same parasitics on both sides, only the interpolation of the
view's tables and the lumping of each input's wire into one pin capacitance
remain, which should come to about two picoseconds on port nets of a few
tens of microns.

The session logs of the lane's views show each written in a session that
read its own corner's libraries alone, and each Liberty file names its own
operating point::

    PASS view slow: 3 libraries of this corner alone, 1.08 V, 125 C
    PASS view typ: 3 libraries of this corner alone, 1.2 V, 25 C
    PASS view fast: 3 libraries of this corner alone, 1.32 V, -40 C

The comparison fails at both corners::

    FAIL setup slow: 10 of 10 paths differ by more than 5 ps, largest +132.9 ps at u_lane2/rec_valid
    FAIL hold slow: 10 of 10 paths differ by more than 5 ps, largest -110.9 ps at u_lane2/prof_req
    FAIL setup fast: 5 of 10 paths differ by more than 5 ps, largest -31.3 ps at u_lane1/cfg_addr[1]
    FAIL hold fast: 10 of 10 paths differ by more than 5 ps, largest +25.1 ps at u_lane3/rec_ack

The ten worst setup paths at the slow corner are listed below, with slack in
ns and the difference (view less flat) in ps. The other end is the top
register that launches or captures the path.

====================  ======================================  ======  ======  ======
Lane pin              Other end                               View    Flat    Diff
====================  ======================================  ======  ======  ======
u_lane0/cfg_wdata[2]  u_ahb_regs.wdata[2]                     0.8878  0.9579  -70.1
u_lane1/cfg_wdata[2]  u_ahb_regs.wdata[2]                     0.9030  0.9732  -70.2
u_lane1/cfg_addr[1]   u_ahb_regs.addr[1]                      0.9032  0.9550  -51.8
u_lane0/cfg_addr[1]   u_ahb_regs.addr[1]                      0.9087  0.9605  -51.8
u_lane2/rec_valid     u_result_buf.access_data[16]            1.5085  1.3756  +132.9
u_lane1/cfg_wdata[5]  u_ahb_regs.wdata[5]                     1.5473  1.6294  -82.1
u_lane0/cfg_wdata[5]  u_ahb_regs.wdata[5]                     1.5481  1.6302  -82.1
u_lane0/cfg_wdata[1]  u_ahb_regs.wdata[1]                     1.6624  1.7438  -81.4
u_lane1/cfg_wdata[1]  u_ahb_regs.wdata[1]                     1.6660  1.7474  -81.4
u_lane1/cfg_wdata[7]  u_ahb_regs.wdata[7]                     1.7235  1.8034  -79.9
====================  ======================================  ======  ======  ======

The ten worst hold paths at the slow corner, all from a lane output, are
listed below.

====================  ======================================  ======  ======  ======
Lane pin              Top register                            View    Flat    Diff
====================  ======================================  ======  ======  ======
u_lane2/cfg_rdata[5]  u_ahb_regs.answer_rdata[5]              0.5837  0.6676  -83.9
u_lane2/cfg_rdata[4]  u_ahb_regs.answer_rdata[4]              0.5945  0.6770  -82.5
u_lane2/cfg_rdata[3]  u_ahb_regs.answer_rdata[3]              0.6037  0.6872  -83.5
u_lane2/cfg_rdata[7]  u_ahb_regs.answer_rdata[7]              0.6349  0.7184  -83.5
u_lane2/prof_req      u_road_profile.served[2]                0.6774  0.7883  -110.9
u_lane2/cfg_rdata[2]  u_ahb_regs.answer_rdata[2]              0.6956  0.7833  -87.7
u_lane3/prof_req      u_road_profile.served[3]                0.7112  0.8221  -110.9
u_lane2/cfg_rdata[6]  u_ahb_regs.answer_rdata[6]              0.7114  0.7964  -85.0
u_lane2/cfg_rdata[1]  u_ahb_regs.answer_rdata[1]              0.7529  0.8358  -82.9
u_lane2/lane_idle     u_mbist.bist_clr                        0.8179  0.9151  -97.2
====================  ======================================  ======  ======  ======

The ten worst setup paths at the fast corner are listed below.

====================  ======================================  ======  ======  ======
Lane pin              Other end                               View    Flat    Diff
====================  ======================================  ======  ======  ======
u_lane0/cfg_wdata[2]  u_ahb_regs.wdata[2]                     5.5127  5.5369  -24.2
u_lane1/cfg_wdata[2]  u_ahb_regs.wdata[2]                     5.5249  5.5490  -24.1
u_lane1/cfg_addr[1]   u_ahb_regs.addr[1]                      5.5793  5.6106  -31.3
u_lane0/cfg_addr[1]   u_ahb_regs.addr[1]                      5.5839  5.6151  -31.2
u_lane1/rec_valid     u_result_buf.access_data[16]            5.6103  5.6053  +5.0
u_lane1/rec_valid     u_result_buf.frame[3][8]                5.6206  5.6156  +5.0
u_lane1/rec_valid     u_result_buf.frame[2][7]                5.6273  5.6223  +5.0
u_lane1/rec_valid     u_result_buf.frame[2][8]                5.6513  5.6464  +4.9
u_lane1/rec_valid     u_result_buf.frame[3][7]                5.6561  5.6511  +5.0
u_lane1/rec_valid     u_result_buf.frame[0][8]                5.6581  5.6531  +5.0
====================  ======================================  ======  ======  ======

The ten worst hold paths at the fast corner are listed below.

====================  ======================================  ======  ======  ======
Lane pin              Other end                               View    Flat    Diff
====================  ======================================  ======  ======  ======
u_lane2/cfg_rdata[5]  u_ahb_regs.answer_rdata[5]              0.2519  0.2697  -17.8
u_lane2/cfg_rdata[4]  u_ahb_regs.answer_rdata[4]              0.2534  0.2682  -14.8
u_lane2/cfg_rdata[3]  u_ahb_regs.answer_rdata[3]              0.2590  0.2749  -15.9
u_lane2/cfg_rdata[7]  u_ahb_regs.answer_rdata[7]              0.2706  0.2856  -15.0
u_lane3/rec_ack       u_result_buf.rec_ack[3]                 0.2739  0.2488  +25.1
u_lane2/cfg_rdata[2]  u_ahb_regs.answer_rdata[2]              0.2881  0.3037  -15.6
u_lane2/cfg_rdata[6]  u_ahb_regs.answer_rdata[6]              0.2936  0.3098  -16.2
u_lane2/cfg_rdata[1]  u_ahb_regs.answer_rdata[1]              0.3090  0.3244  -15.4
u_lane2/prof_req      u_road_profile.served[2]                0.3104  0.3177  -7.3
u_lane3/prof_req      u_road_profile.served[3]                0.3213  0.3288  -7.5
====================  ======================================  ======  ======  ======

Cause
=====

The largest difference, +132.9 ps of setup at ``u_lane2/rec_valid`` at the
slow corner, is on the optimistic side: the view gives the lane's
clock-to-output as 2.713 ns, flat timing 2.854 ns from the lane's clock pin
to the top's first gate. The lane timed alone without derates shows where it
comes from. With the flow's own extraction (``build/fse_lane/final.spef``)
the register ``rec_valid`` is clocked at 1.421 ns and the port switches at
2.671 ns; with sign-off's parasitics at 1.503 ns and 2.791 ns. The lane's
views are written from the flow's extraction, in the view session itself,
and flat timing reads sign-off's, so every boundary path carries the
difference between the two extractions of the lane's clock tree and port
nets. Both read the kit's extraction rules; what sets them apart inside was
not traced. At the fast corner the cells are faster
and the same wires weigh less, so the differences shrink to 5 to 31 ps. The
one that matters there is ``u_lane3/rec_ack``: the view's hold slack is
25.1 ps better than flat timing's (+0.274 against +0.249 ns).

The cause was confirmed by a trial with ``make boundary-trial``, which
writes the three lane views once more in folders of their own
(``build/flatchecks/lane_views_signoff``), one corner a session as the flow
does, with the sign-off run's parasitics of each corner in place of the
flow's extraction, and repeats the comparison on them. All forty paths then
agree within 2.7 ps::

    PASS setup slow: 0 of 10 paths differ by more than 5 ps, largest +0.7 ps at u_lane2/rec_valid
    PASS hold slow: 0 of 10 paths differ by more than 5 ps, largest -2.7 ps at u_lane2/cfg_rdata[1]
    PASS setup fast: 0 of 10 paths differ by more than 5 ps, largest +0.2 ps at u_lane1/rec_valid
    PASS hold fast: 0 of 10 paths differ by more than 5 ps, largest -0.7 ps at u_lane2/cfg_rdata[2]

The fix belongs to the lane flow: its timing views should be written from
sign-off's parasitics, or its extraction given the same cut resistances. It
is not made here. Until then the top's sign-off reads boundary slack that is
up to 133 ps optimistic in setup at the slow corner and 25 ps optimistic in
hold at the fast corner. Flat timing (R15) covers both, with setup +0.901 ns
and hold +0.047 ns across the whole design, and the flat slack of every path
above is positive.

Abstract against the GDS
========================

``make lane-pins`` reads the lane's abstract and its GDS in KLayout. Every
LEF pin shape must lie inside the GDS pin shapes (datatype 2) of its layer,
on a net that carries a label (datatype 25) of the pin's name, with the nets
traced through the drawn metal and vias, so that a supply strap without a
label of its own is named through the grid. Every piece of drawn metal on
Metal1 to TopMetal2 must lie under the LEF's obstructions or pin shapes on
its layer. On the lane of R15 it passed in 4 minutes::

    PASS obstruction Metal1: 678909 pieces of GDS metal, all under the LEF's obstructions or pins
    PASS obstruction TopMetal1: 34 pieces of GDS metal, all under the LEF's obstructions or pins
    PASS obstruction TopMetal2: 0 pieces of GDS metal, all under the LEF's obstructions or pins
    PASS pins: 224 LEF pin shapes of 134 pins against build/fse_lane/final.gds, 0 faults

It was seen to fail on three bad abstracts, each a copy of the lane's LEF
with one change: ``bist_addr[0]`` moved 10 um along the south edge, the same
pin put on the shape of ``bist_addr[2]``, and the Metal3 obstruction cut
back to 1,000 um of the lane's 1,096.2 um height::

    FAIL pin bist_addr[0] Metal2 (1240.110 0.000 1240.370 1.000): not inside the GDS pin shapes of Metal2
    FAIL pin bist_addr[0] Metal2 (1226.270 0.000 1226.530 1.000): the GDS pin shape there is on net bist_addr[2]
    FAIL obstruction Metal3: 2562 pieces of GDS metal, 33768.514 um2, outside the LEF's obstructions and pins, within (4.800 1000.000 1457.680 1092.520)

Hand-off set
============

``make handoff`` gathered 36 files: for each level the final database as
``.odb`` and DEF, the GDS, the abstract, the Liberty views at slow, typical
and fast, the netlist written from the final database, the SPEF of each
corner and the SDC of each mode (13 files), and for the project the IR maps
of both rails at both levels with the sign-off voltage files they are drawn
from, and the logs of both BIST runs on the routed netlists (10 files).
``manifest.tsv`` gives each file's level, size, SHA-256, the commit of the
checkout, marked when the work tree differs from it, and the stage or
sign-off run that made it. A GDS dated before its database was seen to
fail the target.

Not checked
===========

- The shift mode and the typical corner were not compared, nor were paths
  from or to the top's ports that cross a lane.
- The top's own abstract and views were not checked against the top.
- The GDS checked against the abstract has no metal fill yet. Fill metal on
  Metal1 to Metal5 lies under the abstract's obstructions by construction,
  but on TopMetal1 it would have to stay inside the hole.
- The antenna figures of the abstract were not compared with the layout.
- The top's configuration bus to the lanes (``cfg_addr``, ``cfg_wdata``)
  is driven by chains of single and double strength inverters with slews of
  0.8 to 1.3 ns at the slow corner. They meet their limits, but they make
  those paths the most sensitive to any change of load at the lane pins.
