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
against it. The measured delay is given in the Specification, section 9.1.

3 Pins
======

The pins lie on Metal3 at the west and east edges and on Metal4 at the south
edge, packed at the track pitch within a region for each group. Cameras 0 and 1
enter at the mouth of the horizontal channel (y = 1,306.68 to 1,356.625 um),
cameras 2 and 3 and the result stream at the band (y = 60.48 to 210.48 um). The
bus, TAP and test pins lie west of the road-profile table (x = 80.00 to
465.76 um), and the core clock and reset below the vertical channel
(x = 1,570.56 to 1,620.48 um). The placed spans are listed below in block
coordinates from the south-west corner, as the top's floorplan stage placed
them at commit 63d9699. Within each group the pins follow the order given, each
bus from bit 0 upward. The port budgets at the pins are given in the Interface
Specification, section 2.2.

=====  ==========================  ===================================================
Side   Placed span, um             Ports, in order
=====  ==========================  ===================================================
west   y = 1,317.54 to 1,350.30    ``cam0_tdata``, ``cam0_tvalid``, ``cam0_tlast``,
                                   ``cam0_tuser``, ``cam0_tready``, then camera 1
                                   in the same order
west   y = 160.86 to 193.62        camera 2, then camera 3, in the same order
east   y = 155.82 to 184.38        ``res_tdata``, ``res_tvalid``, ``res_tlast``,
                                   ``res_tready``
south  x = 327.84 to 465.12        ``hclk``, ``hresetn``, ``ahb_hsel``,
                                   ``ahb_hwrite``, ``ahb_hready``, ``ahb_htrans``,
                                   ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``,
                                   ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hrdata``,
                                   ``ahb_hreadyout``, ``ahb_hresp``, ``tck``,
                                   ``tms``, ``tdi``, ``tdo``, ``trst_n``,
                                   ``test_mode``, ``scan_en``, ``scan_in``,
                                   ``scan_out``
south  x = 1,574.88 to 1,575.84    ``clk``, ``rst_n``
=====  ==========================  ===================================================

Signals route up to TopMetal1 in the block. TopMetal2 carries only power, so the
chip may not route signals over the block on TopMetal2.

4 Keep-out
==========

The chip's process and thermal monitor sits in a 200 x 200 um keep-out centred
40% of the block's width from its west edge and a third of its height down from
its north edge. With the outline of 3,191.04 x 2,512.825 um it spans
(1,176.415, 1,575.215) to (1,376.420, 1,775.220) um from the block's south-west
corner, widened outward to the 5 nm grid. The block places no cells, SRAMs or
straps below TopMetal2 there, and only its TopMetal2 power straps cross the
area.

5 Supply
========

VDD and VSS each enter at six TopMetal2 taps on the block's power ring, three on
the north edge and three on the south edge, above the widest TopMetal1 straps in
the two margins and the vertical channel. VDD lies on the outer ring and VSS on
the inner one. The tap centres are listed below, from the block's south-west
corner, as the band rebuild (commit a448147) placed them. They are the top's
supply sources in sign-off.

=====  ======================================  ===================
Rail   x, um                                   y, um
=====  ======================================  ===================
VDD    15.750, 1,585.020, 3,175.290            16.230, 2,497.470
VSS    44.250, 1,606.020, 3,146.790            44.730, 2,468.970
=====  ======================================  ===================

The block's IR-drop limit is 1.3% per rail from these taps at its own
power-virus power, and each lane adds at most 0.3%, as derived in the
Specification, section 11.2. The chip grid must hold its own drop to the taps
within the chip's budget. Each lane drew 27.23 mW under the power-virus
workload in its own sign-off run, and the whole block 115.62 mW (R15), against
a first estimate of 130 to 160 mW.

6 Scan and memory BIST
======================

The block has 19 scan chains, each in one clock domain, listed with their
lengths in the Interface Specification, section 7. The chip's scan controller
drives ``scan_en`` and ``test_mode`` and shifts every chain at 25 MHz with all
three clocks running. The ``tck`` chain's first flip-flop takes the falling
edge, so that chain shifts in 82 cycles. ``test_mode`` must be 0 in functional
operation, since it holds the block's resets inactive.

The memory BIST needs no chip connection beyond the AHB slave or the JTAG TAP.
The chip's TAP chain reaches the block's TAP through ``tdi`` and ``tdo``, with
the instruction codes of the Interface Specification, section 6.

7 Hand-off views
================

The hand-off views and the make targets that build them from a clean checkout
are listed below. The block is not signed off, and the top's whole sign-off run
has not been made yet.

=================  ==========================================================  ======================
View               Contents                                                    Built by
=================  ==========================================================  ======================
GDS                the top with the four lanes merged, for the chip's          ``make top-final``
                   assembly
LEF                abstract of the lane, read by the top                       ``make lane-final``
Liberty            timing of the lane at the slow, typical and fast corners    ``make lane-final``
netlist            the routed top and lane netlists, scan stitched             ``make top-final``
SPEF               parasitics of the top and the lane from the flow's          ``make top-final``
                   extraction
SDC                constraints by mode (functional and scan shift)             committed
IR maps            static drop of both rails under the power-virus workload,   sign-off run and a
                   drawn from the sign-off command's IR results                drawing script
BIST simulation    the memory BIST bench run on the routed netlists            ``make bist-netlist``
=================  ==========================================================  ======================

The top's own abstract (pins and obstructions up to TopMetal1, TopMetal2 power
straps) and its Liberty views are not built yet. The IR maps of the top wait for
its whole sign-off run. The lane's IR drop was analysed in R08.
