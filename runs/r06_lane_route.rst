.. ============================================================================
.. r06_lane_route.rst : lane from placement to GDS
.. ============================================================================

================================
R06 Lane from placement to GDS
================================

The lane was built by ``make clean-lane; make lane-final`` at flow commit
7026e84 (``STATE_UNITS`` 4), eight threads, 96 s from synthesis to the GDS and
the routed views. The band setting was 160 um.

.. image:: images/r06_lane_place.png
   :width: 520

The figures of each stage are listed below (setup at the slow corner, hold at
the fast and slow corners, TNS 0 at every stage).

==================  ===========  ===============  ==========  ========  ===========
Stage               Setup ns     Hold ns          Overflow    DRC       Area um2
==================  ===========  ===============  ==========  ========  ===========
placement           +0.98        not repaired     n/r         n/r       843,563
clock tree          +0.90        +0.04 / +0.17    n/r         n/r       861,272
global route        +0.91        +0.05 / +0.22    0           n/r       862,219
detailed route      n/r          n/r              n/r         0         862,252
final, extracted    +0.90        +0.07 / +0.24    n/r         0         862,252
==================  ===========  ===============  ==========  ========  ===========

The tree has 774 buffers in 9 levels, with a latency of 1.56 to 1.67 ns and a
skew of 115 ps. The SRAM clock pins arrive about 0.9 ns before the registers,
so the cost banks' read path keeps its margin. The worst setup paths are the
cost-bank read data (+0.90 ns), then the forward pass's ``data_cost``,
``window_sum`` and ``candidate`` (+1.01 to +1.18 ns). The worst hold is at the
SRAMs' BIST pins (+0.07 ns at the fast corner): the 0.1 ns margin given in
repair lost 0.03 ns to extraction.

Partial sign-off runs on this database, under a scratch name, passed
placement, antenna, exceptions, constrained, sdc, routing, electrical, clocks
and slack (setup +0.746 ns, hold +0.058 ns fast), and DRC (the kit's main
rules) and LVS. The flow reads setup about 0.15 ns better than sign-off.

Open from this run: the flow extracts with one rule set scaled for the RC
corners, and timing-driven placement leaves buffer chains of up to eight
cells on high-fanout nets, which cost about 2 ns on one path that still meets
timing.
