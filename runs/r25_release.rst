.. ============================================================================
.. r25_release.rst : release 1.1, make signoff and the release runs
.. ============================================================================

==================================================
R25 Release 1.1: ``make signoff`` and release runs
==================================================

``make signoff`` ran once from a fresh clone of commit 367b4d7 with an empty
build folder, at eight threads: the lane and the released top from synthesis
to GDS with metal fill, ECO 1 on the released top's database with its fill,
GDS and views, the lane's abstract check, the sign-off command whole at the
lane and then at the changed top, the ECO's unit bench, the project's own
checks on the changed top with its patched RTL and bench, the IR maps and the
hand-off. ``signoff run --release`` ran at the changed top on
the same layouts, in a folder of its own. The lane's release run was made in
the working build on the same lane layout: its DEF is identical to this run's,
and its GDS differs only in the date fields of its records. The released
top's own configuration was not run (R22 signed it off).

The whole run
=============

The steps, as ``make signoff`` printed them::

    lane-final: passed in 205 s
    top-final: passed in 321 s
    eco: passed in 335 s
    lane-pins: passed in 282 s
    signoff-lane: passed in 1379 s, SIGNOFF PASS fse_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff-eco: passed in 2695 s, SIGNOFF PASS fse_top_eco1: 32 passed; not applicable: rebuilt, faults
    eco-unit: passed in 17 s
    scan-shift: passed in 165 s
    xcheck: passed in 1 s

At the time of this record the run was in ``bist-netlist``, whose simulation
build of the routed netlists with the grown bench had taken over an hour of
one core's compile (652 s in R22); ``flat-timing``, ``boundary-timing``,
``ir-budget``, ``power-ratio``, ``ir-maps`` and ``handoff`` were still to
come. These steps passed in the working build on the same layouts, the
changed top's DEF and the released top's DEF being identical to this run's
(R24: BIST on the routed netlists from random and from all-ones starts, flat
setup +0.863 ns and hold +0.039 ns, clock insertion 2.515 ns and skew
0.322 ns, boundary paths within 1.3 ps, IR 0.678% VDD and 0.633% VSS at 1.25
times the virus power, ratio 1.362, hand-off from the changed top).

The ECO in this run made the same layout as in R24: the changed top's DEF and
the released top's DEF are identical to the working build's. The ECO's
stages printed::

    ECO netlist: 33 cells added, 19 removed, 78 nets touched
    global route overflow: none
    router markers left: 0, nets over the antenna rule: 0

Sign-off of the changed top
===========================

Lines from the sign-off run of ``signoff/fse_top_eco1.toml``::

    PASS  crossings    10 of 10 items passed, 55 s
    PASS  frozen       7 of 7 items passed, 147 s
            note: placement: frozen.except allows 19 changes
            note: clock_tree: frozen.except allows 3 changes
    PASS  equiv        6 of 6 items passed, 772 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  bench        17 of 17 items passed, 774 s
    PASS  coverage     3 of 3 items passed, 1530 s
    PASS  mutants      2 of 2 items passed, 1993 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 2689 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: setup_slack_ns=1.2772 hold_slack_ns=0.038741 power_mw=115.16 cell_area_um2=1.1447e+05
    SIGNOFF PASS fse_top_eco1: 32 passed; not applicable: rebuilt, faults

The frozen figures were 39 cells added, 19 removed, none resized or moved and
138 nets rerouted, within the goals of 50, 30, 0 and 160. The lane gave
SIGNOFF PASS with 30 checks passed.

Own checks
==========

The own checks of this run that had ended at the time of this record::

    PASS top scan_in[16] -> scan_out[16]: 896 flops, pattern out after exactly 896 cycles
    PASS top scan_in[17] -> scan_out[17]: 93 flops, pattern out after exactly 93 cycles
    PASS top: 19 chains, 0 failed
    PASS xcheck: control outputs of fse_top known after reset
    fse_ahb_reset: all runs pass

Release runs
============

``signoff run signoff/fse_top_eco1.toml --release`` on this run's layouts
(``build/release_eco``) passed every check but the mutant bar, which a release
judges by the main bench alone::

    FAIL  mutants      1 of 2 items passed, 1511 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 1914 s
    SIGNOFF FAIL fse_top_eco1 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The survivors are 3, 14, 19, 20 and 21, as in R22: 14, the BIST controller's
fail-flag clear held at 0, is caught by the extra bench alone (R14), and the
other four by no run within the specification (R14, R19).

``signoff run signoff/fse_lane.toml --release`` on the lane layout passed::

    PASS  drc          3 of 3 items passed, 793 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS fse_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run
=======

- The released top's own configuration, signed off in R22.
- The kit's extra DRC rules at the lane, which its whole run leaves out;
  they passed on the same lane layout in R22.
- The kit's stricter antenna deck on the changed top's GDS.
