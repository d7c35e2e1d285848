.. ============================================================================
.. r31_grade_lane.rst : the 133 MHz lane, SRAM clock advance and margins
.. ============================================================================

==================================================
R31 The 133 MHz lane: SRAM clock advance, margins
==================================================

The grade's lane was built from synthesis with the core clock at 7.5 ns
(``make grade-lane``, build folder ``build/fse_lane_133``), at eight threads,
with release 1.1's floorplan, SRAM arrangement (R03), pins and grid. The
synthesized netlist has 18,392 cells and 4,631 registers. Each run of the
whole lane flow took about three minutes.

First run
=========

With release 1.1's layout settings alone, the final stage read +0.13 ns of
setup at the slow corner on the flow's own extraction and +0.05 ns of hold at
the fast corner. The worst paths were not the state units but the 512x64
read path, from each bank's clock pin into its capture registers::

    1.35    1.35   clock network delay (propagated)
    6.81    8.16 ^ u_cost_image.g_bank[0].u_bank.u_macro/A_DOUT[12]
    1.25    8.75   clock network delay (propagated)        (capture, early)
   -0.32    8.29   library setup time
            0.13   slack (MET)

The tree had clocked the banks and their capture registers within 0.1 ns of
each other, and on the path, with the late derate on the bank's clock and
the early derate on the capture register's, the bank's clock came 0.10 ns
later (1.35 ns against 1.25 ns). The path kept little more than its margin
of about +0.18 ns with both clocked together. The state
units followed at +0.23 ns (``issue_step[4]`` to ``candidate[5][14]`` of the
fourth unit), with a fan-out chain of small buffers on ``issue_step`` of
about 1.3 ns. Metal fill cost these paths about 0.27 ns at 120 MHz (R27),
which the sign-off timing does not see, so this layout would miss the
grade's own fill-aware target.

Trials at global route
======================

Five clock tree variants were run from the first run's placement, each to
global route in a scratch folder, and judged on the worst paths there. The
figures below are the slow corner's setup on global routes, the spread of
the lane's register and SRAM clock pins, and how far the SRAM clock pins
lead their capture registers, both by their late arrivals without derates.

=====  ===============================================  ========  ==========  ==============
Trial  Tree                                             Setup ns  Spread ns   SRAM ahead of
                                                                              capture, ns
=====  ===============================================  ========  ==========  ==============
a      release 1.1's                                    +0.13     0.116       +0.02 to +0.09
b      a, with 0.3 ns of useful skew allowed            +0.13     0.116       +0.02 to +0.09
c      SRAM clock pins 0.35 ns ahead                    +0.40     0.417       +0.35 to +0.41
d      SRAM clock pins 0.15 ns ahead                    +0.21     n/r         +0.12 to +0.20
e      capture registers 0.3 ns late                    +0.41     0.467       +0.38 to +0.47
=====  ===============================================  ========  ==========  ==============

The tree's own useful skew changed nothing (b). Clocking the SRAMs ahead
(c, d) or their capture registers late (e) moved the read path one for one
and left the state units next. Trial e delays 192 registers and widens the
spread most. An advance of the SRAMs costs their inputs the same time, and
those had over 2 ns (``A_MEN`` +2.52 ns, ``A_BIST_MEN`` +2.21 ns in the
first run), so the SRAMs are advanced. The 0.7 ns flat skew limit counts the
SRAM clock pins too, and the top's tree spread its registers over about
0.24 to 0.41 ns, so the advance is held to 0.25 ns.

Fix
===

The grade's lane settings (``flow/lane/grade_133.tcl``) give the tree an
SRAM clock advance of 0.25 ns, which ``flow/lane/7_clock_tree.tcl`` sets as
a negative latency on the SRAM clock pins for the tree to build as skew
(``tools/README.rst`` names the tool's option). They also raise every
setup repair's margin by the fill's cost, to 0.6 ns at placement, 0.5 ns
after the tree and 0.4 ns at global route (0.3, 0.2 and 0.1 at 120 MHz).
Release 1.1's settings leave the advance at 0.

A second fault showed in flat timing on the new layout. The scan stitch
moves each scan output port off the net that drove it, and that net keeps
the port's name. Here the synthesized buffer on ``scan_out[2]``'s old net
stayed in use and drove four constant registers, so the layout held an
inner net called ``scan_out[2]``, which the netlist writer names
``net_scan_out_2_``. Sign-off's parasitics, extracted from the DEF, then
named a net that the netlist lacks, and ``make flat-timing`` and ``make
fill-timing`` failed on "4 loaded drivers without parasitics". The final
stage (``flow/lane/12_final.tcl``) now renames such a net as the netlist
writer does. Release 1.1's lane has no such net, and its final DEF is
unchanged by the rename.

Result
======

The first run and the final layout are compared below, at the slow corner
for setup and the fast corner for hold.

=======================================  ==========  ==========
Figure                                   First run   Final
=======================================  ==========  ==========
setup, flow's final extraction           +0.13 ns    +0.28 ns
read path (512x64 into its capture)      +0.13 ns    +0.30 ns
state units (``issue_step`` to           +0.23 ns    +0.50 ns
``candidate``)
hold, flow's final extraction            +0.05 ns    +0.05 ns
SRAM clock pins                          1.35 ns     1.128 to 1.168 ns
capture registers of the read path       1.31 to     1.348 to 1.394 ns
                                         1.36 ns
sign-off timing, setup / hold            n/r         +0.276 / +0.066 ns
utilization at the final stage           52.8%       53%
=======================================  ==========  ==========

The sign-off command's timing checks (``--only timing``, every mode and
corner) passed on the final layout with +0.276 ns of setup and +0.066 ns of
hold. The SRAM inputs keep their margin at the advance: ``A_MEN`` +2.62 ns
(its setup in the slow Liberty is up to 0.97 ns), ``A_BIST_MEN`` +2.20 ns,
``A_DIN`` +2.72 ns and ``A_ADDR`` +3.72 ns.

.. image:: images/r31_lane_place.png
   :width: 420

The layout with fill is timed flat in R32.

What was not tried
==================

Placement of the issue logic next to the candidate adders and sizing of the
issue fan-out by hand were not needed once the margins were raised, and
were not tried. The state units' useful skew share stays at zero.
