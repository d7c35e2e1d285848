.. ============================================================================
.. r26_release.rst : release 1.1, whole make signoff and the release runs
.. ============================================================================

=====================================================
R26 Release 1.1: the whole ``make signoff`` and BIST
=====================================================

``make signoff`` ran once from a fresh clone of commit 0a45b0a with an empty
build folder and an empty home folder, at eight threads, and this time every
step ran to its end. The commit carries the bench fix below, which brought
the routed-netlist BIST build back under R22's time. The layouts are those
of R25: the lane's, the released top's and the changed top's DEFs are
identical to R25's working build, the date lines aside. ``signoff run
--release`` then ran at the lane and at the changed top, each in a folder of
its own. The machine was shared: CI (R28) ran beside the lane's and the
top's builds, ``make fill-timing`` (R27) beside ``bist-netlist`` and
``flat-timing``, and the lane's release run beside the last three steps, so
several steps took longer than in R25.

The clone stood outside the project's usual folder, where the command finds
no locked limits to compare, so the lock check of both whole runs was not
applicable (29 checks passed at the lane and 31 at the top, against 30 and 32
in R25). ``signoff lock`` in a checkout of the same commit in the usual
folder passed, with none of the 23 locked files missing or changed, and the
release runs below were made from that checkout and passed their lock
checks.

Routed-netlist BIST build
=========================

In R25, ``bist-netlist`` had compiled for over an hour when the record was
written, where R22's build took 621 s (652 s for the step with its two
runs). The build's log ended in the C++ compile, with every object built but
the bench's root class. The file
``Vfse_tb___024root__0.cpp`` had grown from 9.5 MB to 26.9 MB, and one
function in it, the coroutine of the bench's main initial block, held
321,802 lines with 5,550 suspension points. The simulator inlines every task
at each call, and R23's collision phases had added several hundred calls of
the AHB transfer and the TAP step, so the function held 461 copies of the
92-line transfer and about 830 of the TAP step (counted by their messages and
edge waits in the generated code). The compiler's time on one coroutine grows
faster than its size, so that file alone kept one core busy while the rest
of the model had long been built. The same file compiled in 148 s with
optimization off, which confirmed where the time went.

Marking the tasks as not to be inlined is refused by the simulator, since
they use the bench's module variables. Instead, one process in the bench now
drives every AHB transfer, and one drives the TAP by step, instruction scan
or data scan. The tasks hand their transfer to the driver and wait for it,
in the same time step, so that each transfer keeps its clock edges
(commit 0a45b0a). The ECO's bench patch is the same change, rebased. The
bench passed at the lane, the released top and the changed top
(``--only lock,design,bench``), with the same drain and kilosample figures,
and the BIST on the routed netlists passed from both starts.

The build and run times are listed below. The first column comes from an
earlier build of the released top's routed netlists in the working folder,
with the bench as it stood before R23's collision phases, whose build took
523 s (R22's own took 621 s). The R25 column is that run's build, stopped
when the session ended. The R26 column is this run, and its working-build
figure was measured on the same netlists with the ECO's bench, at eight
build jobs.

=========================================  ===========  ==============  ================
Figure                                     Before R23   R25             R26
=========================================  ===========  ==============  ================
root class file                            9.5 MB       26.9 MB         7.9 MB
lines in the initial coroutine             118,894      321,802         101,218
suspension points in that file             2,072        5,550           1,157
simulation build, working build            523 s        n/r             505 s
simulation build in ``make signoff``       621 s (R22)  over 3,600 s    581 s
``bist-netlist`` step                      652 s (R22)  not ended       710 s
run, random start                          n/r          not run         62 s
run, all-ones start                        n/r          not run         67 s
power ratio's simulation build             869 s (R22)  not reached     455 s
=========================================  ===========  ==============  ================

The 581 s of this run include the time that ``make fill-timing`` took from
the same cores. The two BIST runs take longer than in R22, since R23's
phases lengthened the BIST test from 431 to 557 us of simulated time. The
lighter bench also shortens the bench's other builds: the power ratio's
simulation build took 455 s against R22's 869 s, and CI took 534 s at commit
21fe397 (R28).

The whole run
=============

The steps, as ``make signoff`` printed them::

    lane-final: passed in 314 s
    top-final: passed in 355 s
    eco: passed in 378 s
    lane-pins: passed in 170 s
    signoff-lane: passed in 1067 s, SIGNOFF PASS fse_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff-eco: passed in 2756 s, SIGNOFF PASS fse_top_eco1: 31 passed; not applicable: lock, rebuilt, faults
    eco-unit: passed in 19 s
    scan-shift: passed in 204 s
    xcheck: passed in 2 s
    bist-netlist: passed in 710 s
    flat-timing: passed in 156 s
    boundary-timing: passed in 140 s
    ir-budget: passed in 1 s
    power-ratio: passed in 801 s
    ir-maps: passed in 7 s
    handoff: passed in 143 s
    16 passed, 0 failed

The whole took 7,224 s of wall time (120 min), against R22's 6,236 s for
15 steps. The ECO's build and the changed top's sign-off, which R22 did not
have, took 378 s and 2,756 s.

Sign-off
========

Lines from the lane's run of ``signoff/fse_lane.toml``::

    PASS  slack        39 of 39 items passed, 124 s
    PASS  coverage     3 of 3 items passed, 381 s
    PASS  ir           2 of 2 items passed, 846 s
    PASS  drc          3 of 3 items passed, 940 s
    PASS  mutants      2 of 2 items passed, 1060 s
    figures: setup_slack_ns=0.86282 hold_slack_ns=0.076041 power_mw=27.094 synth_cells=18228
    SIGNOFF PASS fse_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Lines from the changed top's run of ``signoff/fse_top_eco1.toml``::

    PASS  frozen       7 of 7 items passed, 157 s
            note: placement: frozen.except allows 19 changes
            note: clock_tree: frozen.except allows 3 changes
    PASS  equiv        6 of 6 items passed, 267 s
    PASS  bench        17 of 17 items passed, 287 s
    PASS  ir           2 of 2 items passed, 1006 s
    PASS  coverage     3 of 3 items passed, 1006 s
    PASS  mutants      2 of 2 items passed, 1832 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 2751 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: setup_slack_ns=1.2772 hold_slack_ns=0.038741 power_mw=115.16 cell_area_um2=1.1447e+05
    SIGNOFF PASS fse_top_eco1: 31 passed; not applicable: lock, rebuilt, faults

The lane caught 27 of 30 mutants (90%) and 17 of 20 control mutants (85%),
with 98.4% of lines and 97.7% of branches covered. The changed top caught 26
of 30 (86.7%, 83.3% by the main bench alone) and 19 of 20 control mutants
(95%), with 99.4% of lines and 99.2% of branches. IR drop under the power
virus was 0.039% VDD and 0.074% VSS at the lane, 0.503% and 0.432% at the
top.

Own checks
==========

Lines from the project's own checks::

    PASS top: 19 chains, 0 failed
    PASS xcheck: control outputs of fse_top known after reset
    PASS bist-netlist, random start: BENCH PASS on the routed netlists, run in 62 s
    PASS bist-netlist, all-ones start: BENCH PASS on the routed netlists, run in 67 s
    PASS setup func/slow: WNS +0.863 ns, TNS 0.000 ns
    PASS hold func/fast: WNS +0.039 ns, TNS 0.000 ns
    PASS clock insertion slow: 2.515 ns (at most 5.1)
    PASS clock skew slow: 0.322 ns (at most 0.7), sinks from 2.193 to 2.515 ns
    PASS setup slow: 0 of 10 paths differ by more than 5 ps, largest +1.1 ps at u_lane1/cfg_wdata[3]
    PASS hold slow: 0 of 10 paths differ by more than 5 ps, largest -1.3 ps at u_lane2/prof_rlane[1]
    PASS rail VDD: top 0.503% + lane 0.039% = 0.542% at the measured power (at most 1.6%), 0.678% at 1.25 times (at most 2%)
    PASS rail VSS: top 0.432% + lane 0.074% = 0.506% at the measured power (at most 1.6%), 0.633% at 1.25 times (at most 2%)
    PASS ratio: virus 62.847 mW / sustained 46.135 mW = 1.362 (at least 1.3), standard cells at the typical corner, each averaged over its whole run
    PASS ir_map build/ir_maps/ir_top_VDD.png: 29509 pins, worst drop 6.034 mV (0.5028% of 1.2 V), scale 0 to 6.034 mV
    hand-off: 44 files in build/handoff (fse_lane 17, fse_top 17, project 10), listed in build/handoff/manifest.tsv
    PASS fse_top func/fast: 641 port paths, largest difference 0.036 ps at scan_out[17] (max, sign-off +10.5450 ns, here +10.5450 ns)
    fse_ahb_reset: all runs pass

The flat timing's fast-corner insertion was 1.117 ns with 0.238 ns of skew.
Every hand-off SDC, read back in OpenSTA on the set's netlist and SPEF, kept
each port path's sign-off slack within 0.045 ps.

Release runs
============

Both release runs were made from a checkout of commit 0a45b0a in the
project's usual folder, on this run's layouts, one after the other, each in
a folder of its own (``build/release_lane`` and ``build/release_eco``).
``signoff run signoff/fse_lane.toml --release`` passed in 1,428 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1183 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1420 s
    SIGNOFF PASS fse_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/fse_top_eco1.toml --release`` passed every check but
the mutant bar, which a release judges by the main bench alone, in 2,433 s::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 191 s
    PASS  equiv        6 of 6 items passed, 313 s
    FAIL  mutants      1 of 2 items passed, 1608 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 2428 s
    SIGNOFF FAIL fse_top_eco1 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The survivors are 3, 14, 19, 20 and 21, as in R22 and R25. Survivor 14, the
BIST controller's fail-flag clear held at 0, is caught by the extra bench
alone (R14); the other four by no run within the specification (R14, R19).


Against R24 and R25
===================

Every figure of this run equals R25's where R25 has one, and R24's for the
steps that R25 did not reach (flat timing, insertion and skew, boundary
paths, IR budget, power ratio, hand-off), since the layouts and the sign-off runs are
the same. The figures that differ are the step times, for the reasons given
above, and the counts of passed checks, which leave out the lock check in the
whole runs. The README's row for cycles per 1,000 samples gave 1,984 up to
R25, which is the power virus's figure; the goal binds on the worst run, the
sustained workload, at 1,998 (at most 2,000), as in R22 and in this run.

The layout picture of the changed top is R24's
(``runs/images/r24_eco_cells.png``), with its IR maps
(``runs/images/r24_ir_top_VDD.png`` and ``r24_ir_top_VSS.png``), since the
layouts and the sign-off's voltage files are the same. This run drew its own
maps into ``build/ir_maps`` with the same worst drops (6.034 mV VDD, 5.179 mV
VSS at the top).

Not run
=======

- The released top's own configuration, signed off in R22.
- The kit's extra DRC rules at the lane, which its whole run and its release
  run leave out; they passed on the same lane layout in R22.
- The kit's stricter antenna deck on the changed top's GDS.
