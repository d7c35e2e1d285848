.. ============================================================================
.. r28_ci.rst : CI's steps run side by side
.. ============================================================================

==================================
R28 CI's steps run side by side
==================================

``make ci`` ran its nine steps one after another. Since the ECO's checks
began to run their design and bench checks (commit 3271a6a), the whole took
25 minutes from a fresh clone, against the 20 minutes that CI aims at. The
steps are now run in three groups side by side, with every check kept. Both
runs below were made as CI runs, from a fresh clone with an empty build
folder and an empty home folder (``HOME=$(mktemp -d) make ci``), on the
15-core, 47 GB machine: before at commit f1cdae9, after at commit da4bad9.
A third run, at commit 21fe397, has the bench's own fix as well (one
process drives the AHB and one the TAP, commit 0a45b0a), which shortens
every build of the bench. A fourth, at commit 01a3d51, had the machine to
itself.

Cause
=====

The steps were run one at a time, and the sign-off runs use few cores for
much of their time. Over the whole run, ``/usr/bin/time`` gave 5,889 s of
user time and 145 s of system time in 1,529 s, so ``make ci`` kept 3.9 of 15
cores busy on average. The top's function checks alone took 777 s at eight threads.

Much of each function run is spent in the simulator's C++ compile of the
bench. The bench's main initial block becomes one function of 170,000 lines
(``Vbench___024root__0_long0.cpp``, 13.4 MB), which one compiler process
takes about 110 s over, while the rest of the model compiles in parallel.
Each function run makes three to five such builds (the bench, coverage and
the mutants' benches). In a scratch copy, the bench's tasks were marked as
not to be inlined, and the simulator refused them, since they read and write
the bench's module variables. The function was later made smaller at its
cause, the AHB transfer and the TAP step inlined at each of several hundred
calls: both now run in a driver process of their own, which the tasks hand
their transfers to (commit 0a45b0a, described with the routed-netlist build
in R26).

Fix
===

``ci.mk`` runs three groups side by side, each group its steps in order:

- the top's function checks, at eight sign-off threads and normal priority
- the lane's function checks, at seven threads
- the model tests, the ECO's checks at seven threads, then the lane flow,
  equivalence, both early runs and the floorplan check

The second and third groups run at a lower priority (``nice -n 10``), so that
they take the cores that the top's group leaves idle. While the lane's
function checks ran alone at eight threads, up to 12 cores of the machine were
seen busy. The lane flow and every step that reads the lane's placement are in
one group, so that no other make builds the lane, and the top's synthesis is
built in that group alone. Each step writes its output and its result line to
``build/ci/steps``, and once every group has ended the logs are printed whole
in the old order of the steps, each followed by its ``STEP: passed in N s``
line, with the count line last. A step that failed, or that left no result,
fails ``make ci``.

Results
=======

The step times before and after are given below. The whole is the wall time
of ``make ci``.

======================  ==========  ==========  ===========  ===========
Step                    Before, s   After, s    21fe397, s   01a3d51, s
======================  ==========  ==========  ===========  ===========
``ci-model``            1           2           1            1
``ci-lane-function``    412         480         533          354
``ci-top-function``     777         746         517          488
``ci-eco-function``     259         299         138          88
``ci-lane-flow``        17          20          26           24
``ci-lane-equiv``       9           10          19           11
``ci-lane-early``       36          35          71           44
``ci-top-early``        14          14          27           18
``ci-lane-floorplan``   4           4           7            5
whole                   1,529       746         534          489
======================  ==========  ==========  ===========  ===========

All nine steps passed in both runs, and every check reported the same items,
notes and figures as before, for example the top's in the second run::

    PASS  bench        17 of 17 items passed, 294 s
    PASS  coverage     3 of 3 items passed, 311 s
    PASS  mutants      2 of 2 items passed, 744 s

The time of the whole is now that of the top's function checks. The lane's
group ended after 480 s and the third group after 384 s, slower than alone
because of their lower priority, while the top's own step took 746 s against
777 s before. Over the run 11.0 of 15 cores were busy on average, and
``/usr/bin/time`` gave 848% for ``make ci`` itself. Memory in use on the whole
machine peaked at 21 GB.

Neither run had the machine to itself. During the first, other jobs took
about 3 cores on average (busy cores less ``make ci``'s own share), among
them a one-thread script for the last 15 minutes. During the second, other
jobs took 2.4 cores on average and 7 at their peak, sampled every 30 s. From
480 s on they included a build of the lane and the top from a clean clone at
eight threads, which overlapped the last four and a half minutes, when only
the top's function checks were still running.

The third run (commit 21fe397) shared the machine with a whole ``make
signoff`` at eight threads from its start to its end, which was building the
top and the ECO's layout meanwhile; its steps are slower where they ran
beside those builds, and the whole took 534 s. All nine steps passed with
the same items and figures (``bench_kilosample_cycles=1984
bench_drain_cycles=1623``, the top's mutants 83.3% by the main bench
alone)::

    PASS  bench        17 of 17 items passed, 127 s
    PASS  coverage     3 of 3 items passed, 102 s
    PASS  mutants      2 of 2 items passed, 516 s
    9 passed, 0 failed

The fourth run (commit 01a3d51, the documents and the fill-timing step after
21fe397) had no other job beside it and took 489 s, again with nine steps
passed and the same figures.

A failing step was shown to fail the whole in a scratch clone, with a
constraint on a port that does not exist (``set_case_analysis 0 [get_ports
scan_enable_typo]``) added to the lane's functional constraints, and five of
the steps run in the three groups. The lane flow stopped at synthesis, the
steps that read its placement failed for want of it, and ``make ci`` exited
with 2. The scratch clone lay outside the project's usual folder, so the
lock check there had nothing to compare (N/A)::

    stage stopped: constraints/fse_lane.func.sdc does not read cleanly in synthesis
    ci-lane-flow: FAILED in 6 s
    equivalence: build/fse_lane/6_place.odb is missing
    ci-lane-equiv: FAILED in 0 s
    ci-top-early: passed in 13 s
    FAIL inputs cannot read: cannot read build/fse_lane/place.def: [Errno 2] No such file or directory: 'build/fse_lane/place.def'
    ci-lane-floorplan: FAILED in 1 s
    2 passed, 3 failed

Open
====

- The top's function checks set CI's time, about eight minutes.
- ``.ci/run`` itself, with its package installs, was not run. Both
  measurements called ``make ci`` as it does.
- Each figure comes from one run on a shared machine, and the margin to
  20 minutes (454 s) was not measured under a full second load.
