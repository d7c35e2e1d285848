.. ============================================================================
.. r32_grade_top.rst : the 133 MHz top, pins, flat timing and fill
.. ============================================================================

==============================================
R32 The 133 MHz top: pins, flat clock and fill
==============================================

The grade's top was synthesized from the patched copy of the sources (``make
eco-src``) at 7.5 ns and laid out afresh on the grade lane's views of R31
(``make grade-top``, build folder ``build/fse_top_133``), at eight threads,
with release 1.1's floorplan, grid and top flow. The whole top flow took
about five minutes.

Pins
====

The first layout read +0.494 ns of setup on the flow's own extraction and
+0.510 ns in the sign-off command's timing checks, and failed the grade's
``frozen`` check against the changed top's final DEF::

    FAIL  frozen       3 of 4 items passed, 14 s
            fail pins: 37 changes: clk (was Metal4 1570.94 0.0 1571.14 0.72, is Metal4
            1571.9 0.0 1572.1 0.72), res_tdata[0] (was Metal3 3190.32 163.28 3191.04 163.48,
            is Metal3 3190.32 159.08 3191.04 159.28) ... and 32 more

The floorplan places each group of pins in order within its region, and
where in the region the group starts follows the netlist, which the grade
synthesizes anew. The clock pin moved by 0.96 um and the result stream by
4.2 um, so the grade was no drop-in replacement. The top's floorplan now
takes every signal pin's shape from a released top's final DEF where the
build names one (``TOP_PINS_FROM``), and ``make grade-top`` names release
1.1's (the ECO keeps its pins). Release 1.1's top places its pins as before,
and its final DEF is unchanged (R34). With the pins fixed, ``frozen`` passed
(ports, pins, pin order and outline, 4 of 4 items).

Timing
======

The sign-off command's timing checks (``--only timing,frozen``) passed on
the second layout, and ``make flat-timing`` and ``make fill-timing`` ran on
it with the sign-off parasitics of both levels. The figures are listed
below, at the slow corner for setup and the fast corner for hold.

===========================================  =============  ============
Figure                                       First layout   Pins fixed
===========================================  =============  ============
setup, flow's final extraction               +0.494 ns      +0.659 ns
hold, flow's final extraction                +0.053 ns      +0.036 ns
setup, sign-off timing (lane views)          +0.510 ns      +0.624 ns
hold, sign-off timing                        +0.048 ns      +0.032 ns
``frozen``                                   FAIL, 37 pins  PASS
setup, flat, without fill                    n/r            +0.276 ns
hold, flat, without fill                     n/r            +0.032 ns
setup, flat, with both levels' fill          n/r            +0.239 ns
hold, flat, with both levels' fill           n/r            +0.039 ns
===========================================  =============  ============

Flat, the core clock reaches its sinks as listed below at the slow corner::

    info clock slow: top      2.196 to 2.436 ns
    info clock slow: u_lane0  2.262 to 2.365 ns
    info clock slow: sram     2.086 to 2.200 ns
    PASS clock insertion slow: 2.436 ns (at most 5.1)
    PASS clock skew slow: 0.350 ns (at most 0.7), sinks from 2.086 to 2.436 ns

The registers of both levels spread over 0.240 ns, and the SRAMs lead the
earliest register by 0.110 ns, against the shares of 0.40 and 0.30 ns
(Specification, section 14.5). At the fast corner insertion is 1.073 ns and
skew 0.230 ns.

With fill, the worst flat path is the state units' ``issue_step[1]`` to
``candidate[4][14]`` of the third state unit in every lane, at +0.239 ns
(about +0.50 ns fill-free, R31); the 512x64 read path follows at +0.268 ns
with fill and +0.276 ns without. Fill adds 17.0% to the lane's signal
capacitance and 11.9% to the top's::

    PASS fill capacitance lane: 23152 nets, 222.049 pF without fill, 259.797 pF with it (+17.00%)
    PASS fill capacitance top: 6004 nets, 157.476 pF without fill, 176.229 pF with it (+11.91%)
    flat   func   slow   setup    +0.2755   +0.2392    -36.3    0.0000
    flat   func   fast   hold     +0.0324   +0.0389     +6.5    0.0000
    view   func   slow   setup    +0.6240   +0.5128   -111.2    0.0000

These first flat runs failed their parasitics items on the lane's
``scan_out[2]`` net, whose name the layout and the netlist wrote apart; the
cause and the fix are in R31. The figures above are from those runs, whose
slack the missing net (four constant registers' data pins) does not bound.

.. image:: images/r32_top_place.png
   :width: 480

Not covered here
================

The whole sign-off runs of both grade levels, the grade's scan, BIST, power
ratio, IR maps and hand-off, and a second run of the flat checks on the
renamed net are in the release run's record (R34).
