.. ============================================================================
.. r35_ci.rst : CI with the 133 MHz grade's steps
.. ============================================================================

==========================================
R35 CI with the 133 MHz grade's steps
==========================================

CI ran once as CI runs it, ``.ci/run`` from a fresh clone of commit e61293a
(the release run R34's commit) with an empty build folder, in the project's
usual folder, on the 15-core, 47 GB machine with nothing else running. The
script installs its packages, sets an empty home folder and calls ``make
ci``. The grade adds seven steps to release 1.1's nine:

- ``ci-grade-lane-function`` and ``ci-grade-top-function``: the lock,
  design and bench checks of ``signoff/fse_lane_133.toml`` and
  ``signoff/fse_top_133.toml`` (``--only lock,design,bench``), the bench at
  the grade's clock of 7.5 ns
- ``ci-grade-lane-flow``: the grade's lane from synthesis at 7.5 ns through
  placement in ``build/fse_lane_133``, with the flow's stage checks
- ``ci-grade-lane-equiv``, ``ci-grade-lane-early``, ``ci-grade-top-early``
  and ``ci-grade-lane-floorplan``: the proof that the grade's placed lane
  equals its RTL, ``--early`` at both grade levels (the lane's placement and
  the grade top's synthesized netlist), and the floorplan check of the
  grade's lane

Coverage and mutants run only on release 1.1's configurations, since the
RTL and bench are shared (README, section 3).

Result
======

The step lines, in the order that ``make ci`` prints them::

    ci-model: passed in 0 s
    ci-lane-function: passed in 332 s
    ci-top-function: passed in 465 s
    ci-eco-function: passed in 74 s
    ci-lane-flow: passed in 23 s
    ci-lane-equiv: passed in 9 s
    ci-lane-early: passed in 36 s
    ci-top-early: passed in 12 s
    ci-lane-floorplan: passed in 4 s
    ci-grade-lane-function: passed in 58 s
    ci-grade-top-function: passed in 57 s
    ci-grade-lane-flow: passed in 27 s
    ci-grade-lane-equiv: passed in 11 s
    ci-grade-lane-early: passed in 41 s
    ci-grade-top-early: passed in 12 s
    ci-grade-lane-floorplan: passed in 3 s
    16 passed, 0 failed

``.ci/run`` ended with status 0 after 470 s of wall time (from 14:31:08),
against the aim of 1,200 s. The top's function checks (465 s) set the time,
as in R28; the lane group's three steps took 447 s and the rest 252 s beside
it. Lines from the grade's steps::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 57 s
    SIGNOFF PARTIAL fse_lane_133 (not signed off): 3 passed; not run: coverage, mutants, ...
    PASS  bench        17 of 17 items passed, 56 s
    SIGNOFF PARTIAL fse_top_133 (not signed off): 3 passed; not run: coverage, mutants, ...
    PASS utilization 53.3% against 52% +/- 4 (standard cells 451007 um2 and SRAMs 393385 um2 over the core less the hole and its halo, 1585605 um2)
    PASS chains.ends no chain ends on one of 1 synchronizer first stages; ...
    PASS  sdc          22 of 22 items passed, 8 s
    SIGNOFF PARTIAL fse_top_133 (not signed off): 4 passed; not applicable: placement; not run: design, bench, ...

A first start of the same run was stopped by hand within a minute, since it
had been started with the machine's environment cleared (``env -i``), which
is not how CI runs; its build folder was removed and the run above began
afresh.

Not shown
=========

The machine is not R28's: release 1.1's lane build took 176 s here (R34)
against 243 s in R29, so the 489 s of R28 and the 470 s here are not a
measure of the grade steps' cost on one machine. On this machine the seven
grade steps took 209 s together, all in the two lower-priority groups.
