.. =============================================================================
.. integration.rst
.. Chip integration notes for the estimator
.. =============================================================================

==============================
ankerite-fse Integration Notes
==============================

1 Design
========

ankerite-fse is delivered as one hardened block, ``fse_top``, which contains
four placed copies of the hardened lane ``fse_lane``. The chip sees only the
top's pins, its abstract and its timing views. The ports are listed in the
Interface Specification, section 2, and the floorplan is derived in the
Specification, section 10.

2 Clocks and resets
===================

The chip must supply the clocks and resets below. The three clocks are
asynchronous to each other, and all three run at 25 MHz in scan shift.

=========  ===========  ==========================================================
Signal     Supply       Requirement
=========  ===========  ==========================================================
clk        120 MHz      core clock, free running while the block is in use
hclk       80 MHz       clock of the AHB fabric that drives the slave
tck        20 MHz       JTAG clock, which may stop, but must run through a core
                        reset if the TAP has requested a BIST run since its own
                        last reset
rst_n      active low   asserted asynchronously, released at any time, synchronized
                        inside, held low for at least 100 ns (two ``tck``
                        periods)
hresetn    active low   the fabric's reset, released on an ``hclk`` edge like the
                        bus signals (timed as an ``hclk`` input)
trst_n     active low   asserted and released asynchronously, as IEEE 1149.1
                        defines it
=========  ===========  ==========================================================

Each reset may be asserted alone. The effect of each is given in the
Specification, section 9.3. The core clock's insertion delay inside the block is
at most 5.1 ns, and the chip's clock tree balances the block's port registers
against it.

3 Pins
======

The pins are placed on the sides listed below, on Metal3 at the west and east
edges and on Metal4 at the south edge. The port budgets at the pins are given in
the Interface Specification, section 2.2.

======================================  =====  ===================================================
Pins                                    Side   Position
======================================  =====  ===================================================
``cam0_*``, ``cam1_*``                  west   at the mouth of the horizontal channel between the
                                               lanes
``cam2_*``, ``cam3_*``                  west   at the band along the south edge
``res_*``                               east   at the band, above the result buffer
``ahb_*``, ``hclk``, ``hresetn``        south  west of the road-profile table
``tck``, ``tms``, ``tdi``, ``tdo``,     south  west of the road-profile table
``trst_n``
``test_mode``, ``scan_en``,             south  west of the road-profile table
``scan_in``, ``scan_out``
``clk``, ``rst_n``                      south  below the vertical channel
======================================  =====  ===================================================

Signals route up to TopMetal1 in the block. TopMetal2 carries only power, so the
chip may not route signals over the block on TopMetal2.

4 Keep-out
==========

The chip's process and thermal monitor sits in a 200 x 200 um keep-out centred
40% of the block's width from its west edge and a third of its height down from
its north edge. With the outline of 3,180.48 x 2,545.28 um it spans
(1,172.19, 1,596.85) to (1,372.19, 1,796.85) um from the block's south-west
corner. The block places no cells, SRAMs or straps below TopMetal2 there, and
only its TopMetal2 power straps cross the area.

5 Supply
========

VDD and VSS each enter at six TopMetal2 taps on the block's power ring, three on
the north edge and three on the south edge, above the widest TopMetal1 straps in
the two margins and the vertical channel. VDD lies on the outer ring and VSS on
the inner one. The tap centres are listed below, from the block's south-west
corner, as the first top floorplan placed them. They move with the outline
until it is frozen.

=====  ======================================  ===================
Rail   x, um                                   y, um
=====  ======================================  ===================
VDD    15.750, 1,579.740, 3,164.730            16.230, 2,531.490
VSS    44.250, 1,600.740, 3,136.230            44.730, 2,502.990
=====  ======================================  ===================

The block's IR-drop limit is 1.3% per rail from these taps at its own
power-virus power, and each lane adds at most 0.3%, as derived in the
Specification, section 11.2. The chip grid must hold its own drop to the taps
within the chip's budget. The power-virus power is estimated at 130 to 160 mW.

6 Scan and memory BIST
======================

The block has 19 scan chains, each in one clock domain, listed in the Interface
Specification, section 7. The chip's scan controller drives ``scan_en`` and
``test_mode`` and shifts every chain at 25 MHz with all three clocks running.
``test_mode`` must be 0 in functional operation, since it holds the block's
resets inactive.

The memory BIST needs no chip connection beyond the AHB slave or the JTAG TAP.
The chip's TAP chain reaches the block's TAP through ``tdi`` and ``tdo``, with
the instruction codes of the Interface Specification, section 6.

7 Hand-off views
================

The hand-off holds the views below, which the Makefile builds from a clean
checkout. The flow now stops after placement, so none of them exists yet, and
the positions and figures in these notes are from the first placements.

=================  ===============================================================
View               Contents
=================  ===============================================================
GDS                the top with the four lanes merged, for the chip's assembly
LEF                abstract of the top, pins and obstructions up to TopMetal1,
                   TopMetal2 power straps
Liberty            timing of the top at the slow, typical and fast corners
netlist            the routed top and lane netlists, scan stitched
SPEF               extracted parasitics of the top and the lane
SDC                constraints by mode (functional and scan shift)
IR maps            static drop of both rails under the power-virus workload
BIST simulation    the memory BIST run on the final netlist
=================  ===============================================================
