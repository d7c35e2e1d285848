.. ============================================================================
.. r49_eco4.rst : ECO 4, trials, builds and whole runs at both grades
.. ============================================================================

R49 ECO 4 on release 1.5's tops
===============================

Release 1.5's tops were taken from the working build, with final DEFs byte
for byte R47's (c51a6a02..., eae6f30b...). ``make eco4-src`` and ``make
eco4`` applied ECO 4's patches to a fourth copy, synthesized the top at each
grade and ran ECO 2's stage from release 1.5's routed top.

Cause
-----

Release 1.5's bridge clears its request toggle through ``core_up``, at the
second ``hclk`` edge after ``rst_n`` asserts, and the TAP clears its BIST
request toggle at the first ``tck`` edge. The core leaves a reset of a few
nanoseconds at its second ``clk`` edge after the release and samples the
toggles at the third, 17 to 25 ns after ``rst_n`` rises at 120 MHz, so it can
take a toggle from before the reset and carry out a write again, or one that
ended with ERROR, or start a BIST run again.

First form and review
---------------------

The first form of ECO 4 gave the core a copy of the bridge's toggle cleared
synchronously at the first ``hclk`` edge (``core_request <= core_reset_n &&
request_next``). Its cone search needed two changes: the spares that ECO 3
took were not known as ``core_up`` and ``tap_live``, so every cone that reads
them differed (``no gate input of the cone of ('u_ahb_bridge.ahb_hrdata[0]',
'D') can be mended from spares``), which ``--adopted`` mends; and the new
flip-flop's inverter came from a cluster 372 um away at 133 MHz, the nearer
ones being taken, which ``--mux-and`` avoids. A review of that form
(design review, section 4) timed the core reset's path into the bridge at
4.2 to 4.3 ns on release 1.5's layouts and showed a 3 ns pulse still
replayed a write at 133 MHz with ``hclk`` at 75 MHz, with 0.14 ns of margin at
80 MHz (DR-23), and the same fault at the TAP with ``tck`` stopped (DR-26).
ECO 4 therefore clears both toggles asynchronously.

The asynchronous form's first layout at 120 MHz took the nearest free
spare flip-flop, by the bridge's toggle logic, and drove the complement of the
bridge's core-reset copy 1 mm to it from a NOR2: 2.87 ns of slew against the
Liberty's 2.51 ns::

    0.226    2.874    2.612    5.967 ^ _3094_/Y (sg13g2_nor2_1)

A try with the spare flip-flop by the register file left a Metal2 short at
its MUX2's output and an antenna fault on the long reset net. The stage now
drives any layout net that reaches a patch pin over 400 um from its driver
through the spare buffer nearest that driver (``--buffer-distance 400``).

Patch
-----

Both grades change the same five inputs, proved by the solver::

    120 MHz  core_request on spare_c0_flop1, RESET_B from spare_c0_mux2_0, D on the toggle's next value
             buffers spare_c1_buf0 (core-reset copy, 960 um) and spare_c0_buf0 (its Q, 1,077 um)
             TAP toggle RESET_B from spare_c2_mux2_0, its clear's gate input tied by spare_c2_tiehi
    133 MHz  core_request on spare_c0_flop0 (46.6 um), RESET_B from spare_c0_mux2_0, no buffer
             TAP toggle RESET_B from spare_c1_mux2_0, its clear's gate input tied by spare_c1_tiehi

The patches reroute 17 and 14 nets on Metal1 to Metal4, with no router
marker and no antenna fault. The mask lists against release 1.5's chip GDS
show 11 of 46 layers changed, Metal1 to Metal4 and Via1 to Via3 with their
fill alone (``make eco4-masks``). ``make eco4-cone-faults`` shows the proof
failing on each grade's spoiled patch.

.. image:: images/r49_top_eco4.png
   :width: 700

.. image:: images/r49_top_eco4_133.png
   :width: 700

Tests
-----

The main bench's ``reset_core`` run with its 480 short-pulse trials, built as
the sign-off command builds it::

    release 1.5, 120 MHz, seeds 1, 2   17, 10 mismatches     BENCH FAIL
    release 1.5, 133 MHz, seeds 1, 2   24, 29 mismatches     BENCH FAIL
    release 1.6, both grades           0 mismatches          BENCH PASS

    short core reset trial 41: write 150c <= 0f, OKAY; rst_n low for 3.1 ns from
    2.65 ns after the last edge: read 0000000f, expected 00000010

``make eco4-unit`` passes in 98 s: ECO 3's and ECO 1's unit benches pass on
ECO 4's RTL, and the replay bench passes its 10 runs there and fails all 10 on
release 1.5's (148 to 1,972 replayed writes, 3,982 to 15,999 replayed BIST
requests). ``make reset-clear`` at 120 MHz: the core's copy is clear 5.846 ns
after ``rst_n`` falls and the TAP's toggle 3.183 ns, against 18.666 ns;
``make reset-clear-fault`` fails on release 1.5, which has no path through
either toggle's reset pin.

Sign-off
--------

=====================  ===================================================================
Run                    Result
=====================  ===================================================================
fse_top_eco4           SIGNOFF FAIL, 30 passed (``--record``); design: 13 bench runs, at
                       most 12, since the short-pulse trials were first a run of their own
fse_top_eco4_133       SIGNOFF FAIL, 30 passed (``--record``); goals: cells_removed 1
=====================  ===================================================================

The trials then joined the ``reset_core`` run, as ``reset_ahb`` holds the
short ``hresetn`` steps, and the 133 MHz bench passed its 12 runs with no
note on their time. The removed cell was ``spare_c0_tiehi``: the patch took
its net's last load, and the stage released the tie as it releases a gate
left without a load, cutting it from every net. A spare tie now keeps its
net, and ``--only frozen,goals`` on the rebuilt top passes the cell goals
and 14 rerouted nets. Every other check passed at both grades::

    PASS  crossings    10 of 10 items passed, 80 s
    PASS  slack        45 of 45 items passed, 103 s
    PASS  electrical   19 of 19 items passed, 103 s
    PASS  frozen       12 of 12 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  bench        17 of 17 items passed, 435 s
    PASS  mutants      2 of 2 items passed, 1525 s

=======  ==========  ==========  ========  ===========  ===========
Grade    Setup, ns   Hold, ns    Power     Top cells    Synthesis
=======  ==========  ==========  ========  ===========  ===========
120 MHz  +1.075      +0.040      118.15    release 1.5  3,727
133 MHz  +0.711      +0.052      130.63    release 1.5  3,707
=======  ==========  ==========  ========  ===========  ===========

The fill-aware flat timing of release 1.5 and of ECO 4 over the inputs that
the changed nets reach passed at both grades, with the flat figures of
release 1.5. The changed paths' table first stopped on two faults of its
own: it merged both grades' new spares, so the 133 MHz top's
``spare_c0_flop1`` (ECO 3's ``core_up``) read as new, and it looked up a
register in a report that had no path into it. Both are mended.

Not done
--------

- These whole runs gave no SIGNOFF PASS; the release run R50 signs off both
  tops.
- The main bench's trials were run on release 1.5 from a bench built by hand
  as the sign-off command builds it; no make target repeats that, and the
  replay bench of ``make eco4-unit`` is the failing check that make and CI
  run.
- The own checks (flat and boundary timing, IR budget, power ratio, scan
  shift, the four-state check, BIST on the routed netlists, IR maps,
  hand-off) were left to R50.
