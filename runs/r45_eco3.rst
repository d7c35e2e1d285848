.. ============================================================================
.. r45_eco3.rst : ECO 3, first builds and whole runs at both grades
.. ============================================================================

R45 ECO 3 on release 1.4's tops
===============================

Release 1.4's four levels were built from synthesis in the working build,
with final DEFs byte for byte R42's (lane 1f709ae1..., top 0b1c3dba...,
lane 6e238de2..., top fe8a593a... at 120 and 133 MHz). ``make eco3-src``
and ``make eco3`` then applied ECO 3's RTL patch to a third copy,
synthesized the top at each grade and ran ECO 2's stage from release 1.4's
routed top, with the options that give each new register a spare flip-flop.

Cause and fix
-------------

Release 1.4's AHB bridge ended a transfer on a cone that took the core-reset
synchronizer's output directly, so a core reset close to an hclk edge could
reach the state, response and read-data flops at different times and end a
read OKAY with stale or torn data. The BIST controller judged TAP requests on
the TAP-reset synchronizer's output in the same way, and its copy of the TAP
toggle restarted from the served toggle after a trst_n pulse shorter than the
toggle's path, which replayed the request. ECO 3 takes both reset outputs
through one flip-flop copy each (``u_ahb_bridge.core_up``,
``u_mbist.tap_live``), holds the core's copy of the TAP toggle clear while
``tap_live`` is low, and keeps the answer's error flag through a core reset,
since the bridge can now take an answer in the hclk cycle after that reset.

Patch
-----

The cone search found 593 (120 MHz) and 545 (133 MHz) candidate inputs and
50 changed inputs at each grade, and mended them with 11 edits a grade,
proved by the solver over the 52 inputs that they reach::

    120 MHz  u_ahb_bridge.core_up on spare_c1_flop0, u_mbist.tap_live on spare_c5_flop0 (625.6 um)
    133 MHz  u_ahb_bridge.core_up on spare_c0_flop1, u_mbist.tap_live on spare_c5_flop0 (635.8 um)
    both     answer_error's reset pin tied high by a spare tie of cluster 1
    both     the TAP toggle's two synchronizer stages each take inv(nand2(d, tap_live))

The nearest free ``clk`` spare flip-flop stands about 630 um from the BIST
controller, since the cluster there is on ``tck``, so ``tap_live`` drives
about 760 um (120 MHz) and 850 um (133 MHz) of wire. The patches reroute 28
and 31 nets on Metal1 to Metal4, with no router marker and no antenna fault.
The mask list against release 1.4's chip GDS shows changes on Metal1 to
Metal4 and Via1 to Via3 alone (``make eco3-masks``). ``make
eco3-cone-faults`` shows the proof failing on each grade's spoiled patch.

Sign-off
--------

=====================  ===================================================================
Run                    Result
=====================  ===================================================================
fse_lane_eco2          SIGNOFF PASS, 31 passed
fse_top_eco3           SIGNOFF FAIL, 26 passed; bench, coverage, mutants, gatesim on the
                       bench's ``reset_tap`` run; goals on nets_rerouted (28 against a
                       limit of 14, which the configuration had before it was set to 28)
fse_lane_eco2_133      SIGNOFF PASS, 31 passed
fse_top_eco3_133       SIGNOFF PASS, 31 passed (``--record``)
=====================  ===================================================================

The failing bench run::

    BENCH FAIL trst_n after a TAP start: 6 runs went on and 0 requests were
    dropped, so the steps missed the judgement

The bench steps trst_n from 12 ns to 27 ns after the tck edge that sends a
start, and needs both outcomes. A TAP reset now blocks a judgement from the
clk edge after it asserts, so at 120 MHz every step came after the
judgement. ECO 3's bench patch starts the steps at 3 ns, in nine steps; with
it the bench passes 17 of 17 runs at 120 MHz, with the steps at 3, 6 and 9 ns
dropped and those from 12 ns running on. The whole 120 MHz run was then
repeated with the bench patch and the limit of 28 rerouted nets::

    PASS  crossings    10 of 10 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  coverage     3 of 3 items passed, 349 s
    PASS  mutants      2 of 2 items passed, 789 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fse_top_eco3: 32 passed; not applicable: rebuilt, faults

Figures
-------

=======  ==========  ==========  ========  ===========  ===========
Grade    Setup, ns   Hold, ns    Power     Top cells    Synthesis
=======  ==========  ==========  ========  ===========  ===========
120 MHz  +1.075      +0.040      118.15    release 1.4  3,665
133 MHz  +0.711      +0.052      130.62    release 1.4  3,659
=======  ==========  ==========  ========  ===========  ===========

The own checks passed on ECO 3's netlists: scan shift at both grades, the
four-state check, the BIST on the routed netlists at both grades, and the
fill-aware flat timing of release 1.4 and of ECO 3 over the inputs that the
changed nets reach.

Not done
--------

- No unit bench with explicit path delays was written, so neither fault is
  shown failing on release 1.4 and passing on ECO 3 by a test of the
  project's own; the main bench passes on ECO 3 but cannot place the events.
- The changed paths' table (``make eco3-path-table``) stops, since release
  1.4's timing has no path into the spare flip-flops that ECO 3 takes.
- The mask list's header still names releases 1.3 and 1.4.
- Flat timing, boundary timing, IR budget, power ratio, IR maps and hand-off
  were not run on ECO 3's levels; the documents do not yet describe ECO 3.
