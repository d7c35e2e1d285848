.. =============================================================================
.. integration.rst
.. Chip integration notes for the estimator
.. =============================================================================

==============================
ankerite-fse Integration Notes
==============================

1 Design
========

ankerite-fse is delivered as one hardened block, ``fse_top``, in IHP SG13G2.
It contains four placed copies of the hardened lane ``fse_lane``, each with
three SRAMs, and the top's own logic and two SRAMs in a band along the south
edge. The chip sees the top's pins, its abstract, its timing views and its
GDS. The lane's views are handed off too, for flat timing and for checks that
look inside the top. The ports
and registers are specified in the Interface Specification, and the floorplan
is derived in the Specification, section 10. Figures below name the run that
made them. R22 is the release run of release 1.0, in which ``make signoff``
from a clean checkout signed off both levels. Release 1.1 is ECO 1 on the
released top (run records R24 to R26): it changes the AHB bridge and register
file alone, 39 cells added and 19 removed, with ports, pins, outline, placement
and clock tree kept, so the top's figures of R22 hold for it unless a section
gives R24's or R26's. R26 is the release run of release 1.1, in which ``make
signoff`` from a clean checkout signed off the lane and the changed top and
ran every own check and the hand-off. R29 repeated it from a clean checkout
with the timing with metal fill as a step of its own, on identical layouts
and with the same figures. The hand-off set comes from the changed top.

2 Outline and keep-out
======================

The block is a rectangle of 3,191.04 x 2,512.825 um (8.02 mm2, 1.270:1). Its
abstract is a LEF macro of class BLOCK with its origin at the south-west corner.
It obstructs Metal1 to TopMetal2 over the whole outline but the keep-out below
TopMetal2, apart from the pins of section 3 and the supply pins of section 5,
so the chip routes nothing across the block. The block routes signals up to TopMetal1. TopMetal2 carries only the
block's own power straps.

The chip's process and thermal monitor takes a keep-out of 200 x 200 um,
centred 40% of the block's width from its west edge and a third of its height
down from its north edge. Widened outward to the 5 nm grid, it spans the area
below in block coordinates.

=====================  ==================================================
Item                   Position, um
=====================  ==================================================
keep-out               (1,176.415, 1,575.215) to (1,376.420, 1,775.220)
lane hole with halo    (1,166.45, 1,565.36) to (1,386.45, 1,785.36)
=====================  ==================================================

The keep-out lies inside the hole that every lane carries, which in ``u_lane0``
lands on it. The block places no cells, SRAMs, straps or signal wires there on
any layer from Metal1 to TopMetal1, and only its TopMetal2 power straps cross
the area. A read of the top's GDS of R22, fill included, found shapes inside
the keep-out on TopMetal2 alone (the top's straps and the lane's TopMetal2
fill), apart from the boundary outlines of the lane and the top. The monitor and
its wiring may therefore use every layer below TopMetal2 inside the keep-out.
The block's abstract shows this opening: its obstructions on Metal1 to
TopMetal1 are four rectangles round the keep-out, and only TopMetal2 is
obstructed over it.

3 Pins
======

The signal pins lie on Metal3 at the west and east edges and on Metal4 at the
south edge, with none on the north edge. Each pin is a rectangle of 0.20 x
0.72 um at the block's edge, the long side pointing inward. Pins are spaced at
0.84 um on Metal3 and 0.96 um on Metal4. The spans below run from the first pin
centre to the last, in block coordinates, as read from the top's final DEF of
R22. Within each group the ports follow the order given, each bus from bit 0
upward.

=====  =======  ==========================  ================================================
Side   Layer    Placed span, um             Ports, in order
=====  =======  ==========================  ================================================
west   Metal3   y = 163.38 to 196.14        ``cam2_tdata``, ``cam2_tvalid``,
                                            ``cam2_tlast``, ``cam2_tuser``, ``cam2_tready``,
                                            then camera 3 in the same order
west   Metal3   y = 1,320.06 to 1,352.82    camera 0, then camera 1, in the same order
east   Metal3   y = 163.38 to 191.94        ``res_tdata``, ``res_tvalid``, ``res_tlast``,
                                            ``res_tready``
south  Metal4   x = 327.84 to 465.12        ``hclk``, ``hresetn``, ``ahb_hsel``,
                                            ``ahb_hwrite``, ``ahb_hready``,
                                            ``ahb_htrans``, ``ahb_hsize``,
                                            ``ahb_hburst``, ``ahb_hprot``, ``ahb_haddr``,
                                            ``ahb_hwdata``, ``ahb_hrdata``,
                                            ``ahb_hreadyout``, ``ahb_hresp``, ``tck``,
                                            ``tms``, ``tdi``, ``tdo``, ``trst_n``,
                                            ``test_mode``, ``scan_en``, ``scan_in``,
                                            ``scan_out``
south  Metal4   x = 1,571.04 and 1,572.00   ``clk``, ``rst_n``
=====  =======  ==========================  ================================================

Cameras 0 and 1 enter at the mouth of the horizontal channel between the lanes,
and cameras 2 and 3 and the result stream at the band. The core clock and reset
enter below the vertical channel, where the clock trunk starts. Every pin
carries antenna figures in the abstract. The pin budgets are given in the
Interface Specification, section 2.2.

Inside the block, each lane's 132 signal pins lie on its south edge next to the
vertical channel, alternately on Metal2 and Metal4 at a 1.92 um pitch, and its
supply pins are its TopMetal1 straps (Specification, sections 10.4 and 11.1).
These matter only to a check that opens the top.

4 Clocks, crossings and resets
==============================

4.1 Clocks
----------

The chip must supply the three clocks below. They are asynchronous to each
other, and all three run at 25 MHz in scan shift. The insertion delays are the
mean clock arrival at each domain's port registers in the top's sign-off run of
release 1.5 (R47), to which the pin budgets of the Interface Specification
refer, at 120 MHz and, after the semicolon, at 133 MHz. The port-register skew
is the largest difference between one port register's arrival and that mean,
at the slow corner.

=======  =========  ===========================  ================  ==================================
Clock    Frequency  Insertion at slow, typical,  Port-register     Requirement
                    fast corners, ns             skew (slow), ns
=======  =========  ===========================  ================  ==================================
clk      120 MHz    2.407, 1.517, 1.017;         0.025; 0.058      free running while the block is in
         (133 MHz)  2.370, 1.461, 0.955                            use
hclk     80 MHz     0.815, 0.500, 0.316;         0.060; 0.023      the AHB fabric's clock
                    0.792, 0.487, 0.312
tck      20 MHz     0.661, 0.411, 0.268;         0.007; 0.010      may stop at any time
                    0.663, 0.411, 0.269
=======  =========  ===========================  ================  ==================================

The core clock's figures across the hierarchy come from flat timing of both
levels' netlists with their sign-off parasitics. Its insertion delay at the
latest sink and its skew at the slow corner are 2.554 ns and 0.193 ns at
120 MHz and 2.566 ns and 0.411 ns at 133 MHz (R47), against the
specification's limits of 5.1 ns and 0.7 ns. The chip's clock tree balances
the block's port registers against the insertion delays of the table.

4.2 Crossings
-------------

The block's three clock domains meet only inside it, through the crossings
below. Each is a two-flop synchronizer on a toggle or on a quasi-static level,
with the data it qualifies held stable, so the chip needs no constraint between
the clocks. Inside the block every crossing path is bounded to one core period.

=================  ==========  ================================================
Crossing           From, to    Signals
=================  ==========  ================================================
AHB request        hclk, clk   request toggle, with address, write flag and
                               write data held
AHB response       clk, hclk   answer toggle, with read data and error flag
                               held
BIST request       tck, clk    request toggle from Update-DR
BIST status        clk, tck    refused, done, busy and fail flags
resets             each pair   a reset synchronizer on the receiving clock,
                               which clears the toggles that the core reads
                               at once, and which the AHB bridge and the BIST
                               controller take through one flip-flop copy
=================  ==========  ================================================

4.3 Resets
----------

The chip must supply the three resets below. Each is active low and asserted
asynchronously.

=========  ==================================================================
Reset      Requirement
=========  ==================================================================
rst_n      released at any time, synchronized inside, and held low for at
           least 3 ns, with ``hclk`` and ``tck`` at any frequency up to
           their rated ones or stopped (Interface Specification, section 8)
hresetn    released on an ``hclk`` edge like the bus signals, timed as an
           ``hclk`` input with the AHB budget, and held low for at least
           3 ns (Interface Specification, section 8)
trst_n     asserted and released asynchronously, as IEEE 1149.1 defines it,
           and held low for at least 3 ns. The TAP leaves Test-Logic-Reset
           only at a ``tck`` rising edge with ``tms`` low.
=========  ==================================================================

The three resets act independently and may come in any order. The effect of
each alone is given in the Specification, section 9.3, and at the ports in the
Interface Specification, section 8. At power-up all three are asserted with the
clocks running. The order below brings the block into use.

1. Release ``hresetn`` and ``trst_n``. The AHB slave takes a transfer from
   the first ``hclk`` cycle after release and serves it once the core side is
   ready, with a few wait states, and IDCODE can be read at once.
2. Release ``rst_n``. The core leaves reset a few ``clk`` edges later, and AHB
   transfers get an ERROR response until about two ``clk`` and four ``hclk``
   cycles after the release. A driver can retry a read of ID until it returns
   the release's value (Interface Specification, section 5.2).
3. Wait until STATUS.LANE_IDLE reads 0xF, about 520 core cycles after the
   release, while each lane clears its cost image.
4. Clear STATUS.PROFILE_OVERWRITTEN, load the lane registers and the
   road-profile table, set CTRL.ENABLE, and read STATUS. If
   PROFILE_OVERWRITTEN reads 1, a BIST run has overwritten the table, which
   must be loaded again.

``test_mode`` holds every internal reset inactive, so it must be 0 in
functional operation.

5 Supply and IR drop
====================

5.1 Taps
--------

VDD and VSS each enter at six TopMetal2 taps on the block's power ring, three
on the north edge and three on the south edge, above the widest TopMetal1
straps in the two margins and the vertical channel. VDD lies on the outer ring
and VSS on the inner one. Each tap is a square of 23.5 x 23.5 um, and its centre
is one of the top's supply sources in sign-off. The abstract lists every
TopMetal2 strap as a supply pin, but the drops below hold only for a chip grid
that feeds the block at the taps.

The taps and the current that each carries are listed below, at the power virus
and at 1.25 times its power. The currents come from the top's sign-off IR run of
R22 (typical corner, 1.2 V, power-virus activity, each lane a macro drawing its
own run's power at its pins). For each tap, the currents of the grid resistors
that leave its TopMetal2 square were summed from the run's current files
(``ir/VDD.current.csv`` and ``ir/VSS.current.csv``). The six taps of a rail
add up to 95.96 mA, which is the run's 115.15 mW at 1.2 V. The drop is linear
in the cell currents, so every tap current at 1.25 times the power is 1.25
times its measured value.

=====  ========================  ================  ================
Rail   Tap centre, um            At the virus,     At 1.25 times,
                                 mA                mA
=====  ========================  ================  ================
VDD    (15.750, 16.230)          12.84             16.05
VDD    (15.750, 2,497.470)       17.11             21.38
VDD    (1,585.020, 16.230)       15.71             19.64
VDD    (1,585.020, 2,497.470)    21.50             26.87
VDD    (3,175.290, 16.230)       12.48             15.60
VDD    (3,175.290, 2,497.470)    16.33             20.41
VSS    (44.250, 44.730)          13.43             16.79
VSS    (44.250, 2,468.970)       15.70             19.62
VSS    (1,606.020, 44.730)       16.46             20.57
VSS    (1,606.020, 2,468.970)    19.95             24.94
VSS    (3,146.790, 44.730)       14.26             17.82
VSS    (3,146.790, 2,468.970)    16.17             20.21
total  each rail                 95.96             119.95
=====  ========================  ================  ================

The busiest tap is VDD at the north end of the vertical channel, with 21.50 mA
at the virus and 26.87 mA at 1.25 times. The north taps carry 57% of VDD's
current and 54% of VSS's.

5.2 IR budget
-------------

The specification allows 2% of static drop per rail from the taps to any cell,
at 1.25 times the power-virus average power. The drops of the two levels add,
and the limit is shared between them as below (Specification, section 11.2).

==============================================  ==============  ===============
Level                                           At 1.25 times   At the measured
                                                                power
==============================================  ==============  ===============
top, taps to the lane pins and top cells        1.625%          1.3%
lane, TopMetal2 crossings to the cells          0.375%          0.3%
total                                           2.0%            1.6%
==============================================  ==============  ===============

The measured drops of R22 are listed below. The lane drew 27.09 mW in its own
run and the whole block 115.15 mW.

========  =============  =============  ==========================  ==============
Rail      Lane           Top            Sum at the measured power   Sum at 1.25
                                                                    times
========  =============  =============  ==========================  ==============
VDD       0.039%         0.503%         0.542%                      0.678%
VSS       0.074%         0.431%         0.506%                      0.633%
========  =============  =============  ==========================  ==============

The chip's own grid must deliver the tap voltages within the chip's budget,
which lies outside these figures. The block's figures assume that the six taps
of a rail stand at one voltage.

6 Scan and memory BIST
======================

6.1 Scan
--------

The block has 19 scan chains, each in one clock domain, which the flow stitched
by location after placement. Their lengths in the routed netlists of releases
1.4 and 1.5 at both grades, as ``make scan-shift`` shifted through them (R42,
R45), are listed below (Specification, section 12.1).

================  ==========  ==============  =================================
Chain bits        Clock       Flip-flops      Contents
================  ==========  ==============  =================================
[4k+3:4k]         clk         1,171 or 1,172  lane k, four chains
[16]              clk         908             top, core domain
[17]              hclk        97              top, AHB domain
[18]              tck         85              top, TAP domain
================  ==========  ==============  =================================

The chip's scan controller holds ``test_mode`` and ``scan_en`` high while it
shifts, and ``rst_n``, ``hresetn`` and ``trst_n`` high, with all three
clocks at 25 MHz, and takes ``scan_en`` low to capture.
The ``tck`` chain's first flip-flop is the TAP's ``tdo`` register, clocked on
the falling edge, so that chain shifts a bit through in 84 cycles. A pattern
loads in 1,172 cycles (47 us), set by the lane chains. The sign-off
configurations declare ``scan_in`` and ``scan_out`` as ports inserted at
layout, with ``scan_en`` and ``test_mode`` held at 0 in the functional checks.
The scan pins' budgets are 10% of the chain's clock period in the functional
mode and 40% in shift. A shift through every chain of the routed netlists
passed in R22. No test patterns are generated with the block.

6.2 Memory BIST
---------------

The memory BIST tests all 14 SRAMs with March C- and needs no chip connection
beyond the AHB slave or the JTAG TAP. It starts only while every CTRL.ENABLE bit
is 0, every lane is idle and the result buffer is empty.

- By AHB, write 1 to BIST_CTRL (0x000C), then read STATUS until BIST_BUSY is 0
  and BIST_DONE is 1, and read BIST_FAIL (0x0010).
- By the TAP, load the MBIST instruction (0b1000) and shift a 17-bit data
  register with bit 0 set, which starts the run at Update-DR. Capture-DR then
  shows BUSY in bit 14, DONE in bit 15 and the fail flags in bits 13 to 0.

A run takes 5,129 core cycles (43 us at 120 MHz), after which each lane clears
its cost image in about 516 cycles. The run leaves the road-profile table at
zero and sets STATUS.PROFILE_OVERWRITTEN, so the table must be rewritten
before a camera is enabled. The rules for requests that meet are given in the
Interface Specification, section 9. The BIST ran on the routed netlists of R22,
and of release 1.1 in R26, from a random start and from all ones and passed.

7 Fill and density
==================

The kit's density rules are met by fill drawn in the GDS alone at both levels,
on the kit's filler datatype, in the lane's top cell and in the top's. The
databases hold no fill, so the sign-off extraction and the SPEF do not see it.
Fill keeps the kit's spaces to wires, pins, straps and SRAMs, and nothing is
drawn below TopMetal2 in the lane's hole or in the keep-out. The lane fills
every ruled layer, TopMetal1 and TopMetal2 only in zones clear of the top's
straps and of the signal corridor beside the vertical channel. Its TopMetal1
zones are obstructions in its abstract; its TopMetal2 zones lie between the
top's TopMetal2 pairs, and the top's flow stops if any of its wires comes near
one. The top fills its own area below TopMetal1, outside the lanes and the
keep-out. The global densities of run record R17 are listed below (minimum
35% for Activ and Metal1 to Metal5, 25% for the top metals, 15% for GatPoly).

==========  ==========  ==========
Layer       Lane        Top
==========  ==========  ==========
Activ       35.16%      36.65%
GatPoly     21.04%      19.27%
Metal1      47.86%      50.26%
Metal2      39.90%      43.66%
Metal3      40.52%      43.96%
Metal4      46.93%      49.77%
Metal5      53.91%      54.93%
TopMetal1   31.07%      40.16%
TopMetal2   31.60%      63.46%
==========  ==========  ==========

A chip that adds its own fill must keep it off the block's outline.

The sign-off timing, the SPEF and the timing views of both levels are
fill-free. ``make fill-timing`` extracts both levels again with their fill
as grounded metal and times release 1.1 flat and on the lane's views, in both
modes at the slow and fast corners (R27, and again in R29). Fill takes the
flat setup slack from +0.863 to +0.591 ns at the slow corner, most of it
inside the lanes' state units, and moves the worst hold slack at the fast corner from +0.039 to
+0.048 ns, while the lanes' own hold paths lose about 30 ps (worst +0.053 ns).
With fill, an integrator can count on the margins below. They hold for
grounded fill, which bounds floating fill.

=====================  ==========  ==========
Check                  No fill     Fill
=====================  ==========  ==========
setup, slow corner     +0.863 ns   +0.591 ns
hold, fast corner      +0.039 ns   +0.048 ns
=====================  ==========  ==========

8 Timing views and constraints
==============================

8.1 Timing views
----------------

The block's timing views are Liberty models of the top and of the lane at the
three corners below, each written in a session of its own, since a session
with several corners loaded gives the fast view the slow clock-to-output. They
are written from the functional constraints without their driver lines, so
that no driving cell is counted into the arcs, and from the same extraction as
the sign-off SPEF, at the interconnect's maximum capacitance (1.12 times) at
the slow corner and its minimum (0.88 times) at the fast one. On the lane's
ten worst boundary paths of each kind, timing on the lane's views and flat
timing with both levels' SPEF agree within 1.7 ps (R22).

=========  =========  ============  ========================================
Corner     Supply     Temperature   Files
=========  =========  ============  ========================================
slow       1.08 V     125 C         ``fse_top_slow.lib``, ``fse_lane_slow.lib``
typical    1.20 V     25 C          ``fse_top_typ.lib``, ``fse_lane_typ.lib``
fast       1.32 V     -40 C         ``fse_top_fast.lib``, ``fse_lane_fast.lib``
=========  =========  ============  ========================================

The SPEF of each level is sign-off's own extraction, one file a corner. Timing
was signed off at the slow corner with 5% OCV and 3% setup uncertainty, and
hold also at the fast corner with 50 ps.

8.2 Constraints
---------------

The constraints come as one SDC for each level, mode and corner, named
``LEVEL.MODE.CORNER.sdc``, for the modes ``func`` (functional, memory BIST
included) and ``shift`` (scan shift) and the corners ``slow``, ``typ`` and
``fast``. Each file stands alone and is read with the netlist and the SPEF of
its corner. It sets every clock as propagated, because its port delays hold
only with the routed clock tree.

Every port budget of the Interface Specification counts from the clock's
arrival at the block's registers, not from its clock pin. In sign-off the
budget was timed against the register whose arrival lies nearest the mean of
the clock's registers, at its late arrival for setup and its early arrival for
hold. The hand-off SDC writes these arrivals in as numbers, so that the port
delays below give the same slack on a clock that is ideal up to the port. B is
the budget (the SDC's -max or -min value before the arrival is added), and A
the reference register's arrival.

==================  ==========================  ==========================
Constraint          -max                        -min
==================  ==========================  ==========================
input delay         B + A (late)                B + A (early)
output delay        B - A (late)                B - A (early)
==================  ==========================  ==========================

Every -min budget is 0, so each input's -min delay equals the early arrival
and each output's is its negative. The early and late arrivals are 0.95 and
1.05 times the mean arrival, since the constraints derate every cell and net
delay on the clock path by 5% each way. For example, at the top's slow corner
of the 120 MHz grade a camera input has a -max delay of 3.3 + 2.5276 =
5.8276 ns, and the result stream's outputs a -max delay of 4.6 - 2.5276 =
2.0724 ns.

The reference arrivals, midway between early and late, of release 1.5's
sign-off runs (R47) are listed below. They are the same in both modes.

=======  =======  =======  ==============  ==============  ==============
Level    Grade    Clock    Slow, ns        Typical, ns     Fast, ns
=======  =======  =======  ==============  ==============  ==============
top      120 MHz  clk      2.4073          1.5166          1.0167
top      120 MHz  hclk     0.8146          0.5001          0.3156
top      120 MHz  tck      0.6600          0.4114          0.2678
lane     120 MHz  clk      1.4749          0.9366          0.6313
top      133 MHz  clk      2.3700          1.4606          0.9549
top      133 MHz  hclk     0.7917          0.4879          0.3136
top      133 MHz  tck      0.6625          0.4115          0.2690
lane     133 MHz  clk      1.3784          0.8944          0.6222
=======  =======  =======  ==============  ==============  ==============

The top's figures lie within 2 ps of the mean insertion delays of section 4.1.
``make handoff`` writes the SDC from the sign-off run that it hands off, and
only when the constraint files of the checkout are those that the run timed.
It then reads every file in OpenSTA on the hand-off netlist and SPEF and fails
if any port path's slack differs from the run's by more than 1 ps. On the
layouts and sign-off runs of R47 the check passed at both grades, and the
largest difference over all levels, modes and corners was 0.050 ps, on the
631 port paths of the 120 MHz top in the functional mode at the slow
corner.

9 Hand-off
==========

``make handoff`` gathers each level's views from its build and its sign-off run
into one folder a level, and writes a manifest with each file's checksum and
source. The lane comes from its release build and run. The top comes from the
build and sign-off run of ECO 1 (``build/eco`` and
``build/signoff/fse_top_eco1``, set by ``HANDOFF_TOP_BUILD`` and
``HANDOFF_TOP_SIGNOFF``). The set is listed below.

=====================  ==============================================================
View                   Contents
=====================  ==============================================================
databases              the routed database of each level
DEF                    the final layout of each level
GDS                    each level with its fill, the top with the four lanes merged
LEF                    the abstract of each level
Liberty                each level at the slow, typical and fast corners
netlist                each level's routed netlist, scan stitched, without fill cells
SPEF                   each level at the three corners, from sign-off's extraction
SDC                    each level's constraints for the functional and shift modes
                       at each corner, standing alone (section 8.2)
IR maps                static drop of VDD and VSS under the power virus, at both
                       levels
BIST log               the memory BIST simulation on the final netlists
manifest               checksum and source of every file
=====================  ==============================================================

The hand-off of R22 held 36 files, 13 a level and 10 for the project, with
``manifest.tsv`` beside them. The release run record lists the full set. With
an SDC for each mode at each corner, the set now holds 44 files, 17 a level.

10 Qualifications
=================

The qualifications below are known and stand with the hand-off.

- The top meets its mutant bar (85%) only with an extra bench that runs the
  memory BIST over faulty SRAMs, 26 of 30 mutants caught. By the main bench
  alone it catches 25 of 30 (83.3%), and the release run of the sign-off
  command, which judges the main bench alone, fails the top on this bar (R22,
  and for the changed top R25 and R26).
  The four survivors, and why no run within the specification reaches them,
  are given in run records R14 and R19.
- The kit's extra DRC rules are left out of the lane's whole sign-off run,
  since the lane has over 10,000 cells. They ran on the lane's R22 layout, fill
  included, in a run of their own and were clean. The top, with 6,252 cells of
  its own, ran them in its sign-off runs of R22 and passed, with the lanes taken
  as black boxes.
- The lane's abstract gives no gate area for five of its input pins, which
  the top's antenna check notes for each of the four lanes. They are the
  lane's unread inputs (``cam_tdata[4]``, ``cam_tdata[5]`` and
  ``prof_rdata[5:3]``), with no gate behind them. The kit's antenna rules
  with no credit for a diode that only a higher metal joins, run on both
  levels' GDS with the lanes merged into the top, found no marker (R30).
- The IR figures are at the typical corner, and the top counts each lane as a
  macro drawing its own run's power at its pins.
- The block has 73,729 cells (R22; the ECO added 39 and removed 19) against
  about 76,000, and its outline is 1.270:1 against about 1.25:1
  (Specification, section 10.1).
- ``hresetn`` must be low for at least 3 ns (Interface Specification,
  section 8).

11 Speed grade of 133 MHz
=========================

Release 1.2 adds a grade of the block with the core clock at 7.5 ns
(133.3 MHz). It is release 1.1's function implemented again from synthesis at
both levels, and a drop-in replacement for release 1.1. Its outline, pins, pin
order, keep-out, power grid and taps are those of sections 2, 3 and 5, and its
other clocks, resets, crossings, scan chains and memory BIST are unchanged. Its
targets are derived in the Specification, section 14.

``make signoff-1.2`` writes the grade's hand-off set to ``build/handoff_133``, with
the same file names as release 1.1's set in ``build/handoff`` (section 9). Its
SDC sets ``clk`` at 7.5 ns with a setup uncertainty of 0.225 ns. The pin
budgets of the Interface Specification, section 2.2, are the same in ns, and
the SDC counts them from the grade's own clock arrivals, as section 8.2
describes. Dynamic power is about 11% higher than release 1.1's, since the
activity per cycle is the same.

The core clock and the margins with metal fill are listed below. Release 1.1's
figures come from R22 and R27, and the grade's from R32. The margins with fill
are flat across both levels, timed as in section 7.

================================================  ==============  ==============
Figure                                            Release 1.1     133 MHz grade
================================================  ==============  ==============
``clk`` period                                    8.333 ns        7.5 ns
``clk`` insertion delay, flat, slow corner        2.515 ns        2.436 ns
``clk`` skew, flat, slow corner                   0.322 ns        0.350 ns
``clk`` insertion delay, flat, fast corner        1.117 ns        1.073 ns
``clk`` skew, flat, fast corner                   0.238 ns        0.230 ns
setup with fill, slow corner                      +0.591 ns       +0.239 ns
hold with fill, fast corner                       +0.048 ns       +0.039 ns
================================================  ==============  ==============

12 Spare cells
==============

Release 1.3 is release 1.1's function at both grades, built again with spare
cells in the lane and the top, so that a later fix can be made on the metal and
via layers alone (Specification, section 15). Its outline, pins, pin order,
keep-out, power grid and taps are those of sections 2, 3 and 5, and its clocks,
resets and crossings those of section 4. Its scan chains are longer by the spare
flip-flops.

12.1 Spare-cell list
--------------------

The hand-off set of release 1.3 holds a spare-cell list for each level,
``fse_lane_spares.tsv`` and ``fse_top_spares.tsv``, written from the routed
netlist and the final DEF. It has a tab-separated line for every spare cell,
with the columns below.

============  ================================================================
Column        Contents
============  ================================================================
instance      ``spare_c<k>_<role>`` in cluster k, or ``spare_g<k>_<role>`` in
              the lane's gate group k beside the state units
cell          the kit's cell, ``sg13g2_sdfrbp_1`` for a flip-flop
x_um, y_um    lower-left corner, in the level's own coordinates
orient        orientation
clock         for a flip-flop, the clock port that its clock pin traces to
              through the tree
tied_inputs   each tied input with the tie cell that holds it
tie_layers    the routing layers of those tie nets, Metal1 to Metal3
============  ================================================================

A cluster holds 19 cells on two rows: two flip-flops with asynchronous reset,
two X2 inverters, an X4 buffer, two NAND2, two NOR2, a NAND3, an XOR2, a MUX2,
an A21OI, an O21AI, a ``tiehi`` and four ``tielo``. A gate group holds an X2
NAND2 and NOR2, X2 and X4 inverters, an X4 buffer and a ``tielo``. Every
functional flip-flop stands within 200 um of a cluster in the lane and 300 um at
the top, and every state-unit flip-flop within 80 um of a gate group. The lane's
list is in lane coordinates and holds for all four copies.

12.2 Making a fix
-----------------

A fix on release 1.3 is an ECO on the released database of the level that it
changes, made in the steps below.

1. Choose each cell that the fix needs from the nearest cluster, or for a
   state-unit path from the nearest gate group, by function and drive. A
   flip-flop must come from a cluster whose ``clock`` column names the clock
   of the logic that it joins.
2. Cut each input that the fix uses from its tie, next to the pin. The tie
   nets are short and stay inside their cluster or group on Metal1 to Metal3,
   as the list's ``tie_layers`` column gives for each. Cut a flip-flop's RESET_B from its ``tiehi`` and connect it to the
   reset of its domain only where the fix needs a reset value.
3. Connect the spare's inputs and outputs on Metal1 to Metal4, and draw the
   metal fill of the changed layers again. Metal5 in the lane and TopMetal1 at
   the top carry signals too, but a fix that keeps off them and their vias
   changes the masks of Metal1 to Metal4 and Via1 to Via3 alone, as ECO 2 does
   (section 13).
4. Sign off the changed level with a configuration of its own. Its
   ``[frozen]`` table keeps the base layers, the clock tree, the ports, pins,
   pin order and outline against the released layout, and names the spares
   whose new connections a kept item would count (``spare_*``) among its
   exceptions, with a reason.

The items below must stay as released.

- Every cell and its place, fill and tap cells included, so that the base
  layers are unchanged. No cell is added or resized, and a stronger drive
  than one spare gives comes from a stronger spare.
- The clock tree. A spare flip-flop's clock pin is already on a leaf of its
  clock's tree.
- The scan chains. A used flip-flop keeps its scan path, so every chain keeps
  its order and length.
- The power grid, TopMetal2, the pins and the outline.

A fix in the lane changes all four copies, since they are one hardened block,
and the lane's views are written again. A used cell keeps its ``spare_`` name,
and the spare-cell list of the fixed layout shows its ties cut.

13 Metal-only ECO 2
===================

Release 1.4 is release 1.3 at both grades with one metal-only fix, ECO 2, made
with release 1.3's spare cells (Specification, section 16). Its cells and their
places, outline, pins, keep-out, power grid, taps, clocks, crossings, resets
and scan chains are those of release 1.3. Only Metal1 to Metal4 and Via1 to
Via3 change, in the lane and at the top.

13.1 What software sees
-----------------------

Two changes are seen from outside. From release 1.4 a camera sample of
confidence 1 is invalid, as one of confidence 0 is. It adds nothing to the cost
image, and it still counts in x, for rows and for frame completion (Interface
Specification, section 3.2). The weighting of a valid sample is unchanged, so
frames without confidence 1 samples give the records of release 1.3. ID reads
a new revision (Interface Specification, section 5.2), so a driver can tell
which rule the block applies. Every other port, register and stream rule is
that of release 1.3.

13.2 Masks
----------

At each grade release 1.4 changes at most the masks of Metal1 to Metal4 and
Via1 to Via3, and the other masks of release 1.3 are used again. The mask list
(Specification, section 16.5) counts, for each GDS layer, the shapes that
differ between release 1.3's and release 1.4's merged chip GDS of the grade,
and fails on any change to a base layer or a layer above Metal4. Its counts are
listed below, as shapes removed / added as placed in the chip (R41; the
release run R42 rebuilt the same layouts). A new mask is ordered at a grade for each
layer with changed shapes, and the other layers keep their masks of release 1.3.

=========  ==================================  ==================================
Layer      Changed shapes, 120 MHz             Changed shapes, 133 MHz
=========  ==================================  ==================================
Metal1     28 / 79, fill 51 / 61               32 / 69, fill 2 / 1
Via1       28 / 43                             32 / 27
Metal2     138 / 186, fill 368 / 342           142 / 160, fill 202 / 241
Via2       42 / 52                             36 / 53
Metal3     96 / 146, fill 810 / 717            78 / 154, fill 311 / 205
Via3       12 / 24                             8 / 18
Metal4     24 / 48, fill 31 / 36               20 / 27, fill 505 / 798
=========  ==================================  ==================================

13.3 Spares
-----------

The spares that release 1.4 uses are listed below. A used spare keeps its
name and place. The spares left after release 1.5 are given in section 14.3.

=======  =====  ==================================================
Grade    Level  Used by ECO 2
=======  =====  ==================================================
120 MHz  lane   ``spare_c2_tielo3``, which takes input A of
                ``_25880_`` as one load more, and no logic spare
120 MHz  top    six gates of cluster 1, ``spare_c1_inv0``,
                ``spare_c1_inv1``, ``spare_c1_nand2_0``,
                ``spare_c1_nand2_1``, ``spare_c1_nor2_0`` and
                ``spare_c1_xor2_0``
133 MHz  lane   ``spare_c2_tielo3``, which takes input A of
                ``_27404_`` as one load more, and no logic spare
133 MHz  top    four gates of cluster 1, ``spare_c1_inv1``,
                ``spare_c1_nand2_0``, ``spare_c1_nand2_1`` and
                ``spare_c1_xor2_0``
=======  =====  ==================================================

In the lane the net ``spare_c2_lo3`` holds a functional input, so a next fix
that takes ``spare_c2_o21ai_0`` must cut its inputs from that net and keep the
tie and the net in place.

13.4 Hand-off
-------------

The hand-off set of each grade of release 1.4 holds the views of section 9 and
the files below.

=================================  ================================================================
File                               Contents
=================================  ================================================================
spare-cell list of each level      the list of section 12.1, with the spares that ECO 2 uses and the
                                   ties that it cuts marked
``eco2_cones.json`` of each level  the ECO report of the changed cones: the candidates, the changed
                                   inputs, the edits with their spares and distances, the inputs
                                   proved, the released gates left without a load and the nets
                                   routed again
``eco2_nets.json`` of each level   each changed net with its layers and length before and after,
                                   and its statements on the held layers
mask list of each grade            the changed shapes of each GDS layer between release 1.3's and
                                   release 1.4's merged chip GDS (section 13.2)
=================================  ================================================================

14 Metal-only ECO 3
===================

Release 1.5 is release 1.4 at both grades with one metal-only fix of the top,
ECO 3, made with release 1.3's spare cells (Specification, section 17). Its
lanes are release 1.4's. Its cells and their places, outline, pins, keep-out,
power grid, taps, clocks and scan chains are those of release 1.4, and its
crossings and resets those of section 4, which the Specification, section 9.2,
describes. Only Metal1 to Metal4 and Via1 to Via3 of the top change.

14.1 What software sees
-----------------------

The register map, ID included, and every stream rule are those of release 1.4,
so ID does not tell the two releases apart. Two outcomes at a reset, given in
the Interface Specification, section 8, are listed below.

- An AHB transfer in flight when ``rst_n`` asserts ends with ERROR, unless the
  core answered it before the reset. Such a transfer may still end with OKAY
  and its own data, ``ahb_hreadyout`` rising up to one ``hclk`` period after
  ``rst_n`` asserts. A read then returns its register's value from before the
  reset, and a write was carried out before the reset. The core registers still return to their defaults, so a driver loads
  them again after every core reset whatever response it saw (section 4.3),
  and a profile-table write that ended with OKAY is in the table.
- A pulse on ``trst_n`` of 3 ns or more drops every BIST request that the core has
  not judged up to one ``clk`` period after ``trst_n`` asserts, and no request
  is judged twice. A request judged before then starts a run or is refused
  (Interface Specification, section 7). A test program that resets the TAP
  just after the Update-DR of a BIST start reads the MBIST register, or STATUS
  over AHB, to see whether the run started.

14.2 Masks
----------

At each grade release 1.5 changes at most the masks of Metal1 to Metal4 and
Via1 to Via3 of release 1.4, and the other masks of release 1.4 are used again.
The mask list (``make eco3-masks``, Specification, section 17.5) compares
release 1.4's and release 1.5's merged chip GDS of each grade, layer by layer,
and fails on any change to a base layer or a layer above Metal4. At both grades
it shows changes on Metal1 to Metal4 and Via1 to Via3 alone (R45). A new mask
is ordered at a grade for each layer with changed shapes. The lanes' GDS are
release 1.4's files.

14.3 Spares
-----------

The spares that release 1.5 uses at the top are listed below (R45). A used
spare keeps its name and place. The spares that release 1.4 uses are listed in
section 13.3.

=======  ==============================  ============================================  ====================
Grade    Flip-flops                      Gates                                         Tie cells
=======  ==============================  ============================================  ====================
120 MHz  ``spare_c1_flop0`` on           ``spare_c0_nor2_1``, ``spare_c0_xor2_0``,     ``spare_c1_tiehi``,
         ``hclk``, ``spare_c5_flop0``    ``spare_c1_nor2_1``, ``spare_c2_inv0``,       one load more
         on ``clk``                      ``spare_c2_inv1``, ``spare_c2_nand2_0`` and
                                         ``spare_c2_nand2_1``
133 MHz  ``spare_c0_flop1`` on           ``spare_c0_inv0``, ``spare_c0_inv1``,         ``spare_c1_tiehi``,
         ``hclk``, ``spare_c5_flop0``    ``spare_c0_nor2_1``, ``spare_c1_inv0``,       one load more
         on ``clk``                      ``spare_c1_nor2_0``, ``spare_c1_nor2_1``,
                                         ``spare_c2_inv0``, ``spare_c2_nand2_0``,
                                         ``spare_c2_nand2_1`` and ``spare_c5_inv1``
=======  ==============================  ============================================  ====================

The tie's new load is RESET_B of ``answer_error``. Each lane keeps all 28
clusters and 65 gate groups for a next fix, with one load more on
``spare_c2_tielo3`` (section 13.3). The top keeps clusters 3, 4, 6, 7 and 8
whole, and of the clusters that releases 1.4 and 1.5 use the cells below.

=======================  =====  ================================================  ================================================
Cluster                  Clock  Left at 120 MHz                                   Left at 133 MHz
=======================  =====  ================================================  ================================================
0, by the AHB bridge     hclk   both flip-flops, both inverters, the buffer,      a flip-flop, the buffer, both NAND2, a NOR2, the
                                both NAND2, a NOR2, the NAND3, the MUX2, the      NAND3, the XOR2, the MUX2, the A21OI and the
                                A21OI and the O21AI                               O21AI
1, by the register file  hclk   a flip-flop, the buffer, the NAND3, the MUX2,     both flip-flops, the buffer, the NAND3, the
                                the A21OI and the O21AI                           MUX2, the A21OI and the O21AI
2, by the TAP            tck    both flip-flops, the buffer, both NOR2, the       both flip-flops, an inverter, the buffer, both
                                NAND3, the XOR2, the MUX2, the A21OI and the      NOR2, the NAND3, the XOR2, the MUX2, the A21OI
                                O21AI                                             and the O21AI
5                        clk    a flip-flop and every gate                        a flip-flop and every gate but an inverter
=======================  =====  ================================================  ================================================

The nets ``spare_c1_hi`` (both grades), ``spare_c1_lo0`` (120 MHz) and
``spare_c0_lo0`` (133 MHz) hold functional inputs, so a next fix that takes a
cell on one of them must cut its input from that net and keep the tie and the
net in place.

14.4 Hand-off
-------------

The hand-off set of each grade of release 1.5 (``build/handoff_eco3`` and
``build/handoff_eco3_133``) holds the views and files of release 1.4 (sections
9 and 13.4), with the top's from ECO 3's build and sign-off run and the lane's
from release 1.4's. The top's spare-cell list marks the spares that ECO 3 uses
and the ties that it cuts, and its ``eco2_cones.json`` and ``eco2_nets.json``
are ECO 3's reports. The mask list compares release 1.4's and release 1.5's
merged chip GDS of the grade (section 14.2). The release run R47 made both
sets, and their SDC check passed.

15 Metal-only ECO 4
===================

Release 1.6 is release 1.5 at both grades with one metal-only fix of the top,
ECO 4, made with release 1.3's spare cells (Specification, section 18). Its
lanes are release 1.4's. Its cells and their places, outline, pins, keep-out,
power grid, taps, clocks and scan chains are those of release 1.5, and its
crossings and resets those of section 4. Only Metal1 to Metal4 and Via1 to
Via3 of the top change.

15.1 What software sees
-----------------------

The register map, ID included, and every stream rule are those of release 1.5,
so ID does not tell the two releases apart. A core reset of any length from
3 ns up, at any ``hclk`` and ``tck`` up to their rated frequencies or with
either stopped, leaves no AHB write or TAP BIST request to be carried out after
it (Interface Specification, section 8). Release 1.5 needs ``rst_n`` to last
three ``hclk`` periods and, while ``tck`` runs, two ``tck`` periods, and
``tck`` to run through a core reset after a TAP BIST request. A system that
meets those needs sees no difference between the two releases.

15.2 Masks
----------

At each grade release 1.6 changes at most the masks of Metal1 to Metal4 and
Via1 to Via3 of release 1.5 (``make eco4-masks``). At both grades the mask list
against release 1.5's merged chip GDS shows changes on those layers alone
(R49). The lanes' GDS are release 1.4's files.

15.3 Spares
-----------

The spares that release 1.6 uses at the top are listed below (R49). The spares
that releases 1.4 and 1.5 use are listed in sections 13.3 and 14.3.

=======  ===================  ==================================================  ===================
Grade    Flip-flops           Gates                                               Tie cells
=======  ===================  ==================================================  ===================
120 MHz  ``spare_c0_flop1``   ``spare_c0_mux2_0``, ``spare_c2_mux2_0``,           ``spare_c2_tiehi``,
         on ``hclk``          ``spare_c0_buf0`` and ``spare_c1_buf0``             one load more
133 MHz  ``spare_c0_flop0``   ``spare_c0_mux2_0`` and ``spare_c1_mux2_0``         ``spare_c1_tiehi``,
         on ``hclk``                                                              one load more
=======  ===================  ==================================================  ===================

Each MUX2 keeps one data input on its tie. The ties' new loads are the
TAP's gate inputs that cleared its request toggle synchronously. At 133 MHz
``spare_c0_tiehi`` drives nothing and its net is removed. The top keeps
clusters 3, 4, 6, 7 and 8 whole, and of the clusters that releases 1.4 to 1.6
use the cells below.

=======================  =====  ================================================  ================================================
Cluster                  Clock  Left at 120 MHz                                   Left at 133 MHz
=======================  =====  ================================================  ================================================
0, by the AHB bridge     hclk   a flip-flop, both inverters, both NAND2, a        the buffer, both NAND2, a NOR2, the NAND3, the
                                NOR2, the NAND3, the A21OI and the O21AI          XOR2, the A21OI and the O21AI
1, by the register file  hclk   a flip-flop, the NAND3, the MUX2, the A21OI and   both flip-flops, the buffer, the NAND3, the
                                the O21AI                                         A21OI and the O21AI
2, by the TAP            tck    both flip-flops, the buffer, both NOR2, the       both flip-flops, an inverter, the buffer, both
                                NAND3, the XOR2, the A21OI and the O21AI          NOR2, the NAND3, the XOR2, the MUX2, the A21OI
                                                                                  and the O21AI
5                        clk    a flip-flop and every gate                        a flip-flop and every gate but an inverter
=======================  =====  ================================================  ================================================

The nets ``spare_c1_hi`` (both grades), ``spare_c2_hi`` (120 MHz),
``spare_c1_lo0`` (120 MHz) and ``spare_c0_lo0`` (133 MHz) hold functional
inputs, so a next fix that takes a cell on one of them must cut its input from
that net and keep the tie and the net in place.

15.4 Hand-off
-------------

The hand-off set of each grade of release 1.6 (``build/handoff_eco4`` and
``build/handoff_eco4_133``) holds the views and files of release 1.5 (section
14.4), with the top's from ECO 4's build and sign-off run. The top's spare-cell
list marks the spares that ECO 4 uses and the ties that it cuts against release
1.5, and its ``eco2_cones.json`` and ``eco2_nets.json`` are ECO 4's reports.
The release run R50 made both sets, and their SDC check passed.
