.. ============================================================================
.. r42_release.rst : release 1.4, whole make signoff of ECO 2 at both grades
.. ============================================================================

========================================================================
R42 Release 1.4: the whole ``make signoff`` of ECO 2 at both grades
========================================================================

``make signoff`` ran once from a fresh clone of commit c433ef2, in the
project's usual folder, with an empty build folder and an empty home folder,
on the 15-core, 47 GB machine. The run built release 1.1's lane and released
top, whose pins the spare tops take, and release 1.3's four levels from
synthesis as ECO 2's start. It made ECO 2 at the four levels, ran the
sign-off command at ``fse_lane_eco2``, ``fse_top_eco2``,
``fse_lane_eco2_133`` and ``fse_top_eco2_133`` one run at a time, and both
grades' own checks, release 1.3's fill-aware timing of the changed inputs,
the mask lists, the changed paths' table, the IR maps and the hand-off: 42
steps, three at a time, each step's own make at one job and the layout and
sign-off runs at eight threads. The machine ran other jobs beside it: at a
lower priority the working build's own checks, the kit's extra DRC rules on
the ECO lanes and ECO 2's bench on release 1.3's routed netlists (R41), and
the rebuild of releases 1.1 and 1.2 in the same clone (R43); at normal
priority two CI runs from fresh clones (R44).

The whole run
=============

The steps, as ``make signoff`` printed them::

    eco-src: passed in 1 s
    eco2-cases: passed in 13 s
    lane-final: passed in 125 s
    spare-lane: passed in 158 s
    spare-lane-133: passed in 162 s
    top-final: passed in 156 s
    spare-top: passed in 163 s
    spare-top-133: passed in 171 s
    eco2-lane: passed in 212 s
    eco2-top: passed in 168 s
    eco2-lane-133: passed in 186 s
    eco2-top-133: passed in 168 s
    signoff-lane-eco2: passed in 455 s, SIGNOFF PASS fse_lane_eco2: 31 passed; not applicable: rebuilt, levels, faults
    signoff-top-eco2: passed in 863 s, SIGNOFF PASS fse_top_eco2: 32 passed; not applicable: rebuilt, faults
    signoff-lane-eco2-133: passed in 496 s, SIGNOFF PASS fse_lane_eco2_133: 31 passed; not applicable: rebuilt, levels, faults
    signoff-top-eco2-133: passed in 930 s, SIGNOFF PASS fse_top_eco2_133: 32 passed; not applicable: rebuilt, faults
    eco2-unit: passed in 17 s
    lane-pins-eco2: passed in 111 s
    scan-shift-eco2: passed in 86 s
    xcheck-eco2: passed in 0 s
    bist-netlist-eco2: passed in 321 s
    fill-timing-before: passed in 230 s
    fill-timing-eco2: passed in 195 s
    flat-timing-eco2: passed in 126 s
    boundary-timing-eco2: passed in 122 s
    ir-budget-eco2: passed in 1 s
    power-ratio-eco2: passed in 669 s
    ir-maps-eco2: passed in 3 s
    handoff-eco2: passed in 216 s
    lane-pins-eco2-133: passed in 92 s
    scan-shift-eco2-133: passed in 75 s
    bist-netlist-eco2-133: passed in 306 s
    fill-timing-before-133: passed in 212 s
    fill-timing-eco2-133: passed in 212 s
    flat-timing-eco2-133: passed in 56 s
    boundary-timing-eco2-133: passed in 57 s
    ir-budget-eco2-133: passed in 1 s
    power-ratio-eco2-133: passed in 459 s
    ir-maps-eco2-133: passed in 2 s
    handoff-eco2-133: passed in 54 s
    masks: passed in 51 s
    paths: passed in 1 s
    42 passed, 0 failed

Each step's whole output followed, in the order of the steps, and make ended
with status 0. The whole took 4,074 s of wall time (68 min), from 23:24:12
to 00:32:06. The four sign-off runs one after another took 2,744 s of it.

The clone stood where the command finds the locked limits, so the lock check
ran in all four whole runs and passed (3 of 3 items at each, each
configuration including the locked limits file of its own name). Each run's
``record`` check compared its figures with the rows that R41 had written, 17
items each, and passed.

Layouts
=======

Release 1.3's final DEFs are R38's (R43), and the ECO levels' final DEFs are
byte for byte those of R41::

    1f709ae16712d88c76fefca9e2bf07c9  build/fse_lane_eco2/final.def
    0b1c3dba8d3444bf751d00ddb6e77935  build/fse_top_eco2/final.def
    6e238de22f6e442d8c77674c9d36bb7f  build/fse_lane_eco2_133/final.def
    fe8a593a5eea0647104297038a685315  build/fse_top_eco2_133/final.def

The ECO stage chose the same mends and spares as in R41 at every level, and
every figure of R41 holds for this run's layouts.

Sign-off
========

Lines from the 133 MHz top's run, the last of the four::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        45 of 45 items passed, 41 s
    PASS  frozen       12 of 12 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  gatesim      24 of 24 items passed, 343 s
    PASS  mutants      2 of 2 items passed, 716 s
    PASS  drc          3 of 3 items passed, 928 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=130.62 period_ns=7.5 setup_slack_ns=0.71185 hold_slack_ns=0.052187 ...
    SIGNOFF PASS fse_top_eco2_133: 32 passed; not applicable: rebuilt, faults

The sign-off figures are R41's at every level: setup +0.962 / +1.077 ns and
hold +0.056 / +0.040 ns at 120 MHz, setup +0.266 / +0.712 ns and hold
+0.062 / +0.052 ns at 133 MHz (lane / top), with release 1.3's power, IR drop
and cells.

Own checks
==========

Lines from the own checks, 120 MHz first::

    PASS setup func/slow: WNS +0.962 ns, TNS 0.000 ns
    PASS hold func/fast: WNS +0.041 ns, TNS 0.000 ns
    PASS clock insertion slow: 2.554 ns (at most 5.1)
    PASS clock skew slow: 0.193 ns (at most 0.7), sinks from 2.361 to 2.554 ns
    PASS rail VDD: top 0.549% + lane 0.035% = 0.585% at the measured power (at most 1.6%), 0.731% at 1.25 times (at most 2%)
    PASS ratio: virus 65.819 mW / sustained 49.030 mW = 1.342 (at least 1.3), ...
    flat   func   slow   setup    +0.9619   +0.6652   -296.7    0.0000
    PASS setup func/slow: WNS +0.266 ns, TNS 0.000 ns
    PASS clock skew slow: 0.411 ns (at most 0.7), sinks from 2.155 to 2.566 ns
    PASS clock SRAM advance slow: 0.207 ns ahead of the earliest register (at most 0.3), ...
    PASS rail VSS: top 0.451% + lane 0.067% = 0.518% at the measured power (at most 1.6%), 0.647% at 1.25 times (at most 2%)
    flat   func   slow   setup    +0.2657   +0.1601   -105.6    0.0000
    PASS mask list: 11 of 46 layers differ (Metal1.drawing, Metal1.filler, Metal2.drawing, Metal2.filler, Via1.drawing,
         Via2.drawing, Metal3.drawing, Metal3.filler, Via3.drawing, Metal4.drawing, Metal4.filler), 14.8 s
    hand-off: 56 files in build/handoff_eco2 (fse_lane 21, fse_top 21, project 14), listed in build/handoff_eco2/manifest.tsv

The mask lists and the changed paths' table are R41's line for line (the
comparison times aside). Each grade's hand-off holds both levels' views,
the spare-cell lists with ECO 2's spares and cut ties marked, the ECO
reports and the mask lists.

The release bars
================

``signoff run --release`` ran at the four ECO levels on this run's layouts,
in folders of their own (``build/release_fse_*_eco2*``), one at a time::

    SIGNOFF PASS fse_lane_eco2: 31 passed; not applicable: rebuilt, levels, faults                  (515 s)
    SIGNOFF FAIL fse_top_eco2 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults   (956 s)
    SIGNOFF PASS fse_lane_eco2_133: 31 passed; not applicable: rebuilt, levels, faults              (468 s)
    SIGNOFF FAIL fse_top_eco2_133 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults  (877 s)

Both tops fail on one bar alone, the mutants that the main bench catches,
as at every release since 1.0::

    FAIL  mutants      1 of 2 items passed, 747 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The survivors are those of every release (3, 14, 19, 20, 21; README,
section 2). The lanes pass every bar; their mutants are 26 of 30 by ECO 2's
bench, and the one more than release 1.3's, mutant 1 of ``fse_viterbi.sv``,
is listed in the README's section 2.
