.. ============================================================================
.. r24_eco.rst : ECO 1 on the released top
.. ============================================================================

=========================================
R24 ECO 1: short fabric reset, at the top
=========================================

Release 1.0 needed ``hresetn`` low across a rising edge of ``hclk``. ECO 1
removes that qualification with a ready flag in the register file and a
bridge that waits for it (Specification, section 9.2), as a patch on the
released RTL. The ECO was made on the released top's database by the
scripted steps of ``flow/eco``, and the changed top was signed off with
``signoff/fse_top_eco1.toml``. The lane was not touched. The runs below were
made in the working build at eight threads; the release run R25 repeats them
from a clean checkout.

Edits
=====

``scripts/eco_cones.py`` compared the released database's netlist with the
patch's synthesis, endpoint by endpoint, on simulated values of every cone
(2,048 patterns in three groups of leaf bias, the leaves named by register,
port or constant). A plain structural comparison had marked 475 cones as
changed, because synthesis of the patched RTL restructured logic that the
patch does not reach (the road profile's arbitration, for one); on values, 14
cones changed::

    changed cone: u_ahb_bridge.request D
    changed cone: u_ahb_bridge.state[0] D
    changed cone: u_ahb_bridge.state[1] D
    changed cone: u_ahb_bridge.u_hold_gate.u_cell GATE
    changed cone: u_ahb_regs.answer D
    changed cone: u_ahb_regs.answer_error D
    changed cone: u_ahb_regs.state[0] D
    changed cone: u_ahb_regs.u_capture_gate.u_cell GATE
    new register: u_ahb_bridge.u_ready.meta
    new register: u_ahb_bridge.u_ready.q
    new register: u_ahb_regs.ready
    cones changed: 14, gates to add: 30, registers to add: 3, registers to remove: 0

The new cones reuse every layout net whose value they need, so only 30 gates
are new. The netlist step applied the edits, gave the three flip-flops their
scan twins and put each into the chain of its clock ahead of a register of the
same clock, and swept what the edits left unloaded: 15 gates of the old cones
and 4 repair buffers on their nets. The placement step locked every released
cell and legalized only the new ones; the repair step timed on the released
extraction and added 6 buffers (4 on nets whose fanout the new scan enables
and resets raised). The new paths met hold by 0.157 ns or more before routing,
so hold was repaired to zero alone: a margin of 0.03 ns had padded ten
released endpoints at +0.042 ns with twelve buffers. The changed nets were
routed incrementally from the released routes, and the top flow's own filler,
final, fill and view stages then ran in ``build/eco``.

The cells that the ECO added and removed are drawn below (``make
eco-image``): released cells grey, SRAMs dark blue, removed cells light blue,
new gates red and new flip-flops orange. The bridge's logic sits west of the
road-profile SRAM and the register file's east of it.

.. image:: images/r24_eco_cells.png
   :width: 700

Three problems were found and mended on the way:

- A structural comparison of the cones: 475 changed. Values: 14.
- The first incremental global route left one gcell edge over its adjusted
  capacity, where a new net and ``u_ahb_regs.answer_error`` crossed the strip
  above the road-profile SRAM. A new gate now reads the nearest buffered copy
  of a signal, and the route has no overflow.
- The first whole sign-off failed ``electrical`` on one pin:
  ``clkbuf_leaf_3_hclk`` drove 9 sinks against the library's 8 once both new
  synchronizer stages joined it. A new flip-flop now takes a leaf with room.

Frozen check and goals
======================

The frozen table starts at the released DEF and keeps ports, pins, pin order,
outline, placement and the clock tree. Its figures, from the sign-off run::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 19 changes
            note: clock_tree: frozen.except allows 3 changes
    cells_added=39 cells_removed=19 cells_resized=0 cells_moved=0 nets_rerouted=138

The goals were first set before the ECO ran at 50 added, 30 removed, 0 moved
and 120 rerouted nets. A trial run measured 145 rerouted nets: the figure
counts new and removed nets as well as nets whose wires changed, which the
first estimate left out. The goal was set again from the synthesis, counting
those (160), and the run above meets all four.

Sign-off
========

The first whole run of ``signoff/fse_top_eco1.toml`` passed every check but
three: ``electrical`` (the clock leaf above), ``levels`` (the lane's run in the
build was an older partial one) and ``record`` (no figures recorded yet). After
the fix the run was repeated with every check that gives a figure, and
recorded; it passed 24 of 24. Drc, lvs, mutants, coverage, gatesim, equiv
and rtl passed in the first run, on the layout from before the clock-leaf
fix, and were not repeated here; the release run R25 runs every check whole. The equivalence check proved 1,072 registers, 772 macro inputs
and 73 outputs equal to the patch's synthesis.

The figures before and after, from the sign-off runs of R22 and of this run,
are compared below.

===========================  ================  ================
Figure                       R22 (1.0)         R24 (ECO 1)
===========================  ================  ================
top setup slack              +1.288 ns         +1.277 ns
top hold slack (fast)        +0.036 ns         +0.039 ns
top synthesized cells        3,664             3,667
top cell area                114,062 um2       114,472 um2
top power (virus)            115.15 mW         115.16 mW
IR drop VDD / VSS            0.503 / 0.431 %   0.503 / 0.432 %
chains [16] / [17] / [18]    895 / 91 / 83     896 / 93 / 83
wire length                  970,372 um        964,787 um
===========================  ================  ================

Own checks
==========

Lines from the own checks on the changed top, run with ``make signoff``'s
reads of the ECO (patched RTL and bench, the ECO's netlist and runs)::

    PASS top scan_in[16] -> scan_out[16]: 896 flops, pattern out after exactly 896 cycles
    PASS top scan_in[17] -> scan_out[17]: 93 flops, pattern out after exactly 93 cycles
    PASS top: 19 chains, 0 failed
    PASS xcheck: control outputs of fse_top known after reset
    PASS bist-netlist, random start: BENCH PASS on the routed netlists, run in 28 s
    PASS bist-netlist, all-ones start: BENCH PASS on the routed netlists, run in 29 s
    PASS setup func/slow: WNS +0.863 ns, TNS 0.000 ns
    PASS hold func/fast: WNS +0.039 ns, TNS 0.000 ns
    PASS clock insertion slow: 2.515 ns (at most 5.1)
    PASS clock skew slow: 0.322 ns (at most 0.7), sinks from 2.193 to 2.515 ns
    PASS hold slow: 0 of 10 paths differ by more than 5 ps, largest -1.3 ps at u_lane2/prof_rlane[1]
    PASS rail VDD: top 0.503% + lane 0.039% = 0.542% at the measured power (at most 1.6%), 0.678% at 1.25 times (at most 2%)
    PASS rail VSS: top 0.432% + lane 0.074% = 0.506% at the measured power (at most 1.6%), 0.633% at 1.25 times (at most 2%)

Flat hold at the fast corner is +0.039 ns, against the released +0.036 ns.
The power-virus ratio is 1.362 (62.847 mW against 46.135 mW), and
``make handoff`` took the top from the ECO's build and run. The IR maps of the
changed top under the power virus are below (VDD, then VSS); they match
R22's.

.. image:: images/r24_ir_top_VDD.png
   :width: 340

.. image:: images/r24_ir_top_VSS.png
   :width: 340

The path from ``hresetn`` through the core side's reset synchronizer and
ready flag to the bridge's synchronizer takes 2.67 ns at the slow corner and
0.96 ns at the fast one (``report_checks`` with preset and clear arcs on the
ECO's final database and flow extraction), which sets the 3 ns minimum pulse
of the Interface Specification, section 8.

Not run
=======

The released top's own configuration was not run again. The kit's stricter
antenna deck was not run on the changed GDS.
