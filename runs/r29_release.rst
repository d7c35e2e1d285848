.. ============================================================================
.. r29_release.rst : release 1.1, whole make signoff with fill timing
.. ============================================================================

=========================================================
R29 Release 1.1: the whole ``make signoff`` of 17 steps
=========================================================

``make signoff`` ran once from a fresh clone of commit 3170ee6, in the
project's usual folder, with an empty build folder and an empty home folder,
at eight threads. The commit is R26's 0a45b0a with CI's grouping and the
fill-timing step, which is the seventeenth step of ``make signoff`` since
commit 7da0a91; R26 ran the sixteen steps before it, and R27 ran the step on
R26's build afterwards. This run has all seventeen. The design files are
those of R26: the lane's, the released top's and the changed top's final
DEFs are identical to R26's, the date lines aside. ``signoff run --release``
then ran at the lane and at the changed top, one after the other, each in a
folder of its own, from the same checkout and build.

The clone stood where the command finds the locked limits, so the lock check
ran in both whole runs and in both release runs and passed, where R26's
whole runs had it not applicable. The machine was shared with the stricter
antenna deck of R30 (two runs of two threads each at a time) from the
lane's build to ``bist-netlist``; nothing else ran.

The whole run
=============

The steps, as ``make signoff`` printed them::

    lane-final: passed in 243 s
    top-final: passed in 280 s
    eco: passed in 245 s
    lane-pins: passed in 153 s
    signoff-lane: passed in 824 s, SIGNOFF PASS fse_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff-eco: passed in 1785 s, SIGNOFF PASS fse_top_eco1: 32 passed; not applicable: rebuilt, faults
    eco-unit: passed in 11 s
    scan-shift: passed in 139 s
    xcheck: passed in 1 s
    bist-netlist: passed in 510 s
    flat-timing: passed in 116 s
    boundary-timing: passed in 103 s
    fill-timing: passed in 454 s
    ir-budget: passed in 1 s
    power-ratio: passed in 540 s
    ir-maps: passed in 4 s
    handoff: passed in 113 s
    17 passed, 0 failed

The whole took 5,522 s of wall time (92 min), against R26's 7,224 s for
16 steps, which shared the machine with CI, the fill timing and a release
run. The routed-netlist BIST's simulation build took 421 s (R26 581 s, R22
621 s), and the power ratio's 330 s (R26 455 s, R22 869 s).

Sign-off
========

Lines from the lane's run of ``signoff/fse_lane.toml``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 317 s
    PASS  ir           2 of 2 items passed, 606 s
    PASS  drc          3 of 3 items passed, 686 s
    PASS  mutants      2 of 2 items passed, 819 s
    figures: ... synth_cells=18228 ... power_mw=27.094 period_ns=8.333 setup_slack_ns=0.86282 hold_slack_ns=0.076041 ...
    SIGNOFF PASS fse_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lines from the changed top's run of ``signoff/fse_top_eco1.toml``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 103 s
            note: placement: frozen.except allows 19 changes
            note: clock_tree: frozen.except allows 3 changes
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  bench        17 of 17 items passed, 335 s
    PASS  coverage     3 of 3 items passed, 591 s
    PASS  ir           2 of 2 items passed, 615 s
    PASS  mutants      2 of 2 items passed, 1166 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 1781 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... synth_cells=3667 ... power_mw=115.16 period_ns=8.333 setup_slack_ns=1.2772 hold_slack_ns=0.038741 ...
    SIGNOFF PASS fse_top_eco1: 32 passed; not applicable: rebuilt, faults

The lane caught 27 of 30 mutants (90%) and 17 of 20 control mutants (85%),
with 98.4% of lines and 97.7% of branches covered. The changed top caught 26
of 30 (86.7%, 83.3% by the main bench alone) and 19 of 20 control mutants
(95%), with 99.4% of lines and 99.2% of branches. IR drop under the power
virus was 0.039% VDD and 0.074% VSS at the lane, 0.503% and 0.432% at the
top. The top's goals: drain 1,623 cycles (at most 1,700), 1,998 cycles per
1,000 samples (at most 2,000), 39 cells added, 19 removed, 0 moved, 138 nets
rerouted. Every figure equals R26's.

Own checks
==========

Lines from the project's own checks::

    PASS top: 19 chains, 0 failed
    PASS xcheck: control outputs of fse_top known after reset
    PASS bist-netlist, random start: BENCH PASS on the routed netlists, run in 41 s
    PASS bist-netlist, all-ones start: BENCH PASS on the routed netlists, run in 47 s
    PASS setup func/slow: WNS +0.863 ns, TNS 0.000 ns
    PASS hold func/fast: WNS +0.039 ns, TNS 0.000 ns
    PASS clock insertion slow: 2.515 ns (at most 5.1)
    PASS clock skew slow: 0.322 ns (at most 0.7), sinks from 2.193 to 2.515 ns
    PASS setup slow: 0 of 10 paths differ by more than 5 ps, largest +1.1 ps at u_lane1/cfg_wdata[3]
    PASS hold slow: 0 of 10 paths differ by more than 5 ps, largest -1.3 ps at u_lane2/prof_rlane[1]
    PASS fill capacitance lane: 22553 nets, 216.414 pF without fill, 254.399 pF with it (+17.55%)
    PASS fill capacitance top: 6138 nets, 161.247 pF without fill, 180.466 pF with it (+11.92%)
    PASS coverage: 16 of 16 slack pairs measured
    PASS rail VDD: top 0.503% + lane 0.039% = 0.542% at the measured power (at most 1.6%), 0.678% at 1.25 times (at most 2%)
    PASS rail VSS: top 0.432% + lane 0.074% = 0.506% at the measured power (at most 1.6%), 0.633% at 1.25 times (at most 2%)
    PASS ratio: virus 62.847 mW / sustained 46.135 mW = 1.362 (at least 1.3), standard cells at the typical corner, each averaged over its whole run
    PASS ir_map build/ir_maps/ir_top_VDD.png: 29509 pins, worst drop 6.034 mV (0.5028% of 1.2 V), scale 0 to 6.034 mV
    hand-off: 44 files in build/handoff (fse_lane 17, fse_top 17, project 10), listed in build/handoff/manifest.tsv
    PASS fse_top func/slow: 641 port paths, largest difference 0.045 ps at tdo (min, sign-off +25.7244 ns, here +25.7244 ns)
    fse_ahb_reset: all runs pass

The fill timing's table, as the step printed it (worst slack in ns; view:
the top on the lane's views; flat: the top and four lanes)::

    timing mode   corner check    no fill      fill  diff ps  TNS fill
    view   func   slow   setup    +1.2772   +0.9358   -341.4    0.0000
    view   func   fast   hold     +0.0387   +0.0476     +8.9    0.0000
    flat   func   slow   setup    +0.8628   +0.5912   -271.6    0.0000
    flat   func   slow   hold     +0.1614   +0.1865    +25.1    0.0000
    flat   func   fast   setup    +2.2600   +2.2344    -25.6    0.0000
    flat   func   fast   hold     +0.0387   +0.0476     +8.9    0.0000
    flat   shift  slow   setup    +1.9433   +1.8980    -45.3    0.0000
    flat   shift  fast   hold     +0.0388   +0.0476     +8.8    0.0000

These are R27's figures to the last digit, as are the fill counts (the lane's
508,034 shapes whole, 394,345 of the top's 2,520,202 within reach of its
wires). The flat timing's fast-corner insertion was 1.117 ns with 0.238 ns of
skew.

Release runs
============

Both release runs were made from the same checkout of commit 3170ee6, on
this run's layouts, one after the other, each in a folder of its own
(``build/release_lane`` and ``build/release_eco``), at eight cores.
``signoff run signoff/fse_lane.toml --release`` passed in 1,025 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 868 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1019 s
    SIGNOFF PASS fse_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/fse_top_eco1.toml --release`` passed every check but
the mutant bar, which a release judges by the main bench alone, in 2,255 s::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 221 s
    FAIL  mutants      1 of 2 items passed, 1431 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 2251 s
    SIGNOFF FAIL fse_top_eco1 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The survivors are R26's: 3, 14, 19, 20 and 21 of the main bench's draw (14
is caught by the extra bench of faulty SRAMs, which a release does not
count), and control survivor 91. The bar stays open, as the README's
section 2 says.

Layout
======

.. image:: images/r29_top_gds.png
   :width: 640

The changed top's GDS of this run, the four lanes merged and every level of
hierarchy drawn, fill included (``scripts/gds_picture.py``). The IR maps
that the run drew into ``build/ir_maps`` have the same worst drops as R22's
and R24's committed maps (6.034 mV VDD and 5.179 mV VSS at the top, 0.473 mV
and 0.894 mV at the lane).

Not run
=======

- The released top's own configuration, signed off in R22.
- The kit's extra DRC rules at the lane, which its whole run and its release
  run leave out (over 10,000 cells); they passed on the same lane layout in a
  run of their own in R22.
- The stricter antenna deck, which is not a step of ``make signoff``; R30
  ran it on this run's layouts.
- Fill timing with floating fill, at the typical corner, and with the top's
  fill coupled onto lane wires at the lanes' edges.
