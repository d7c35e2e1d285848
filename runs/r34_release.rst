.. ============================================================================
.. r34_release.rst : release 1.2, whole make signoff of both grades
.. ============================================================================

=================================================================
R34 Release 1.2: the whole ``make signoff`` of both grades
=================================================================

``make signoff`` ran once from a fresh clone of commit e61293a, in the
project's usual folder, with an empty build folder and an empty home folder,
on the 15-core, 47 GB machine. The commit is R33's 0807f95 with one comment
of ``signoff/fse_lane_133.toml`` corrected (its decks note named release
1.1's R15 layout). The run built release 1.1's lane, released top and
changed top, and the 133 MHz grade's lane and top, each from synthesis in a
folder of its own, ran the sign-off command at ``fse_lane``,
``fse_top_eco1``, ``fse_lane_133`` and ``fse_top_133``, and ran the own
checks, IR maps and hand-off of both grades: 33 steps, three at a time, each
step's own make at one job and the layout and sign-off runs at eight
threads.

The clone stood where the command finds the locked limits, so the lock check
ran in all four whole runs and passed: 0 of 424 locked files missing or
changed, no pending row off the locked list, and at every level but the
changed top, whose configuration has no limits file of its own name, the
locked limits file included. The machine ran one
other job beside it: the kit's extra DRC rules on the grade's lane
(section "The kit's extra rules at the grade's lane" below), at two threads
and lower priority, from the grade lane's GDS onward.

The whole run
=============

The steps, as ``make signoff`` printed them::

    eco-src: passed in 0 s
    grade-lane: passed in 169 s
    lane-final: passed in 176 s
    lane-pins-133: passed in 157 s
    top-final: passed in 245 s
    lane-pins: passed in 166 s
    grade-top: passed in 266 s
    eco: passed in 257 s
    xcheck-133: passed in 1 s
    scan-shift-133: passed in 128 s
    signoff-lane: passed in 702 s, SIGNOFF PASS fse_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    eco-unit: passed in 10 s
    scan-shift: passed in 142 s
    xcheck: passed in 1 s
    fill-timing-133: passed in 319 s
    bist-netlist-133: passed in 416 s
    fill-timing: passed in 280 s
    bist-netlist: passed in 404 s
    signoff-eco: passed in 1308 s, SIGNOFF PASS fse_top_eco1: 32 passed; not applicable: rebuilt, faults
    flat-timing: passed in 99 s
    ir-budget: passed in 1 s
    boundary-timing: passed in 100 s
    ir-maps: passed in 3 s
    handoff: passed in 94 s
    power-ratio: passed in 419 s
    signoff-lane-133: passed in 782 s, SIGNOFF PASS fse_lane_133: 31 passed; not applicable: rebuilt, levels, faults
    signoff-top-133: passed in 1516 s, SIGNOFF PASS fse_top_133: 32 passed; not applicable: rebuilt, faults
    ir-budget-133: passed in 1 s
    flat-timing-133: passed in 89 s
    boundary-timing-133: passed in 91 s
    ir-maps-133: passed in 3 s
    handoff-133: passed in 88 s
    power-ratio-133: passed in 433 s
    ...
    33 passed, 0 failed

Each step's whole output followed, in the order of the steps, then the count
line ``33 passed, 0 failed``, and make ended with status 0. The whole took
5,206 s of wall time (87 min), from 12:40:46 to 14:07:32, against R29's
5,522 s for release 1.1's 17 steps alone. The lane's build, the four sign-off runs
one after another and the grade's power ratio took 4,917 s of it (176 + 702
+ 1,308 + 782 + 1,516 + 433 s); the rest was spent waiting for one of the
three job slots.

Release 1.1 unchanged
=====================

The rebuilt final DEFs of release 1.1 are identical to R29's, byte for byte
(they have no date line). R29's digests were taken from its build folder in
an earlier session, before the machine that held it was replaced::

    960666aa9f923148d425aeae9c309c5e  build/fse_lane/final.def
    39ba0845649475a5997c67542fc75811  build/fse_top/final.def
    c2d6f5ef90d8462bce4558ab3a631411  build/eco/final.def

Every figure of release 1.1's whole runs and own checks equals R29's, to the
last digit printed: setup +0.86282 / +1.2772 ns and hold +0.076041 /
+0.038741 ns at the lane and changed top, 27.094 and 115.16 mW, the fill
timing's table, the flat timing (+0.863 ns setup, +0.039 ns hold, 2.515 ns
insertion, 0.322 ns skew) and the power ratio (1.362). The grade's final
DEFs, for later runs to compare against::

    e0c97d8303397344fbf29164550af375  build/fse_lane_133/final.def
    b63b1beeed3adfccbba1e4354bc117e2  build/fse_top_133/final.def

Sign-off of the grade
=====================

Lines from the grade lane's run of ``signoff/fse_lane_133.toml``::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 98 s
    PASS  slack        39 of 39 items passed, 225 s
    PASS  coverage     3 of 3 items passed, 274 s
    PASS  drc          3 of 3 items passed, 609 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  ir           2 of 2 items passed, 664 s
    PASS  mutants      2 of 2 items passed, 778 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_kilosample_cycles=1984 bench_drain_cycles=1623 synth_cells=18389 ... power_mw=30.59 period_ns=7.5 setup_slack_ns=0.27552 hold_slack_ns=0.066076 ...
    SIGNOFF PASS fse_lane_133: 31 passed; not applicable: rebuilt, levels, faults

Lines from the grade top's run of ``signoff/fse_top_133.toml``::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        45 of 45 items passed, 73 s
    PASS  frozen       4 of 4 items passed, 88 s
    PASS  bench        17 of 17 items passed, 227 s
    PASS  power        5 of 5 items passed, 488 s
            note: each fse_lane counts with the 30.59 mW of its own run
    PASS  coverage     3 of 3 items passed, 509 s
    PASS  ir           2 of 2 items passed, 526 s
    PASS  lvs          12 of 12 items passed, 564 s
            note: black boxes, not checked inside: fse_lane (passed in build/signoff/fse_lane_133/report.json)
    PASS  mutants      2 of 2 items passed, 1058 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 1513 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_kilosample_cycles=1984 bench_drain_cycles=1623 synth_cells=3659 ... power_mw=129.94 period_ns=7.5 setup_slack_ns=0.62401 hold_slack_ns=0.03241 ...
    SIGNOFF PASS fse_top_133: 32 passed; not applicable: rebuilt, faults

Both runs compared their figures with the rows of ``runs/signoff.csv`` that
R33 committed (``record``, 17 items each) and passed. The grade's lane
caught 27 of 30 mutants (90%) and 17 of 20 control mutants (85%), with
98.4% of lines and 97.7% of branches covered; its top 26 of 30 (86.7%,
83.3% by the main bench alone) and 19 of 20 (95%), with 99.4% and 99.2%.
The size check counts 17,851 cells in the lane and 3,479 in the top,
buffers and ties aside (74,883 with four lanes). The survivors are release
1.1's: 9, 13 and 18 and control 97, 100 and 107 at the lane; 3, 19, 20 and
21 and control 91 at the top.

Own checks of the grade
=======================

Lines from the grade's own checks, at 7.5 ns::

    PASS pins: 224 LEF pin shapes of 134 pins against build/fse_lane_133/final.gds, 0 faults
    PASS lane: 4 chains, 0 failed
    PASS top: 19 chains, 0 failed
    PASS xcheck: control outputs of fse_top known after reset
    PASS bist-netlist, random start: BENCH PASS on the routed netlists, run in 37 s
    PASS bist-netlist, all-ones start: BENCH PASS on the routed netlists, run in 34 s
    PASS parasitics func/slow: 0 loaded drivers without full parasitics, 0 reader warnings
    PASS setup func/slow: WNS +0.276 ns, TNS 0.000 ns
    PASS hold func/fast: WNS +0.032 ns, TNS 0.000 ns
    PASS setup shift/slow: WNS +1.977 ns, TNS 0.000 ns
    PASS hold shift/fast: WNS +0.032 ns, TNS 0.000 ns
    PASS clock insertion slow: 2.436 ns (at most 5.1)
    PASS clock skew slow: 0.350 ns (at most 0.7), sinks from 2.086 to 2.436 ns
    PASS clock register spread slow: 0.241 ns (at most 0.4), registers from 2.196 to 2.436 ns
    PASS clock SRAM advance slow: 0.110 ns ahead of the earliest register (at most 0.3), SRAM clock pins from 2.086 to 2.200 ns
    PASS clock insertion fast: 1.073 ns (at most 5.1)
    PASS clock skew fast: 0.230 ns (at most 0.7), sinks from 0.843 to 1.073 ns
    PASS setup slow: 0 of 10 paths differ by more than 5 ps, largest +0.7 ps at u_lane3/cam_tdata[11]
    PASS hold fast: 0 of 10 paths differ by more than 5 ps, largest -0.2 ps at u_lane2/prof_rlane[0]
    PASS fill capacitance lane: 23152 nets, 222.049 pF without fill, 259.797 pF with it (+17.00%)
    PASS fill capacitance top: 6004 nets, 157.476 pF without fill, 176.229 pF with it (+11.91%)
    PASS coverage: 16 of 16 slack pairs measured
    PASS rail VDD: top 0.427% + lane 0.042% = 0.469% at the measured power (at most 1.6%), 0.586% at 1.25 times (at most 2%)
    PASS rail VSS: top 0.414% + lane 0.077% = 0.492% at the measured power (at most 1.6%), 0.614% at 1.25 times (at most 2%)
    PASS ratio: virus 71.928 mW / sustained 53.239 mW = 1.351 (at least 1.3), standard cells at the typical corner, each averaged over its whole run
    PASS ir_map build/ir_maps_133/ir_top_VDD.png: 29495 pins, worst drop 5.124 mV (0.4270% of 1.2 V), scale 0 to 5.124 mV
    hand-off: 44 files in build/handoff_133 (fse_lane 17, fse_top 17, project 10), listed in build/handoff_133/manifest.tsv
    PASS fse_top shift/slow: 578 port paths, largest difference 0.054 ps at u_ahb_bridge.request_wdata[14]$_DFF_P_/D (max, sign-off +32.4758 ns, here +32.4758 ns)

The flat timing read full parasitics on every loaded driver at both corners
and in both modes, the net renamed in R31 (``net_scan_out_2_``) included,
which R32's first flat runs had found without them. The power ratio's runs
passed the bench on the routed netlists at 7.5 ns (sustained 1,998 cycles
per 1,000 samples, drain 1,623 cycles). The grade's fill timing, as the step
printed it (worst slack in ns; view: the top on the lane's views; flat: the
top and four lanes)::

    timing mode   corner check    no fill      fill  diff ps  TNS fill
    view   func   slow   setup    +0.6240   +0.5128   -111.2    0.0000
    view   func   slow   hold     +0.1659   +0.1864    +20.5    0.0000
    view   func   fast   setup    +1.4104   +1.3907    -19.7    0.0000
    view   func   fast   hold     +0.0324   +0.0535    +21.1    0.0000
    view   shift  slow   setup    +1.9768   +1.9425    -34.3    0.0000
    view   shift  slow   hold     +0.1659   +0.1864    +20.5    0.0000
    view   shift  fast   setup    +2.4510   +2.4399    -11.1    0.0000
    view   shift  fast   hold     +0.0324   +0.0535    +21.1    0.0000
    flat   func   slow   setup    +0.2755   +0.2392    -36.3    0.0000
    flat   func   slow   hold     +0.1710   +0.2040    +33.0    0.0000
    flat   func   fast   setup    +1.4104   +1.3907    -19.7    0.0000
    flat   func   fast   hold     +0.0324   +0.0389     +6.5    0.0000
    flat   shift  slow   setup    +1.9768   +1.9425    -34.3    0.0000
    flat   shift  slow   hold     +0.1710   +0.2040    +33.0    0.0000
    flat   shift  fast   setup    +2.4510   +2.4399    -11.1    0.0000
    flat   shift  fast   hold     +0.0324   +0.0389     +6.5    0.0000

No slack of the grade falls below zero, fill-free or with both levels'
fill. The fill shapes were the lane's 504,870 whole and 373,644 of the top's
2,506,081 within reach of its wires. Every figure of the grade equals R33's
and R32's, from the working checkout.

The kit's extra rules at the grade's lane
=========================================

The grade lane's whole run leaves the kit's extra rules out, as release
1.1's does (over 10,000 cells). A copy of ``signoff/fse_lane_133.toml`` with
``extra_rules = true`` in place of ``false`` (made by ``sed`` into the build
folder, not committed) ran ``--only drc`` at two threads on this run's grade
lane, fill included, and passed::

    PASS  drc          3 of 3 items passed, 2461 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

Its deck item ran 862 KLayout rules with density, against 590 in the whole
run. The top's whole run runs the extra rules itself (under 10,000 cells of
its own).

Release runs of the grade
=========================

Both release runs were made from the same checkout of commit e61293a, on
this run's layouts, side by side, each in a folder of its own
(``build/release_lane_133`` and ``build/release_top_133``), at eight threads
each. ``signoff run signoff/fse_lane_133.toml --release`` passed in 796 s::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 376 s
    PASS  drc          3 of 3 items passed, 650 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 790 s
    SIGNOFF PASS fse_lane_133: 31 passed; not applicable: rebuilt, levels, faults

``signoff run signoff/fse_top_133.toml --release`` passed every check but
the mutant bar, which a release judges by the main bench alone, in 1,446 s::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 457 s
    FAIL  mutants      1 of 2 items passed, 1042 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 1443 s
    SIGNOFF FAIL fse_top_133 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The survivors are release 1.1's at its release run R29: 3, 14, 19, 20 and 21
of the main bench's draw (14 is caught by the extra bench of faulty SRAMs,
which a release does not count), and control survivor 91. The grade shares
the RTL and bench with release 1.1's changed top, so the bar stays open at
both grades, as the README's section 2 says.

Layout
======

.. image:: images/r34_top_gds.png
   :width: 640

The grade top's GDS of this run (``build/fse_top_133/final.gds``), the four
lanes merged and every level of hierarchy drawn, fill included
(``scripts/gds_picture.py``).

Not run
=======

- The released top's own configuration, signed off in R22.
- ``signoff run --release`` at release 1.1's lane and changed top, which
  R29 ran on layouts identical to this run's.
- Fill timing with floating fill, at the typical corner, and with the top's
  fill coupled onto lane wires at the lanes' edges.
