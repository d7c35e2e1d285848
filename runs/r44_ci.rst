.. ============================================================================
.. r44_ci.rst : CI with release 1.4's ECO 2 steps
.. ============================================================================

========================================
R44 CI with release 1.4's ECO 2 steps
========================================

``.ci/run`` ran from fresh clones with empty build and home folders, on the
15-core machine, while the release run R42 went on beside it at normal
priority for its sign-off runs. CI now runs lock, design, bench, coverage and
mutants at ECO 2's 120 MHz levels in place of release 1.3's, lock, design and
bench at the 133 MHz ECO levels and at releases 1.1 to 1.3, ECO 2's cone
search and spare choice on the spare lane that CI places, and early runs at
the four ECO levels on ECO 2's syntheses, beside the steps that R40 had.

The first run, at commit 8f62942, failed one step in 643 s::

    ci-eco2-lane-function: FAILED in 5 s
    FileExistsError: [Errno 17] File exists: 'build/eco2/cases/reset_core/p3'

Steps of two groups wrote ECO 2's cases at the same time, since each asked
make for them. CI now writes them once before its groups start (commit
9f792f6), and the 133 MHz ECO top's function checks moved to the top's
group, which has room beside the 120 MHz top's.

The second run, at commit 9f792f6, passed every step in 788 s against the aim
of 1,200 s::

    ci-model: passed in 1 s
    ci-eco2-lane-function: passed in 469 s
    ci-eco2-top-function: passed in 371 s
    ci-eco2-133-lane-function: passed in 40 s
    ci-eco2-133-top-function: passed in 42 s
    ci-eco2-lane-cones: passed in 153 s
    ci-eco2-lane-early: passed in 12 s
    ci-eco2-top-early: passed in 5 s
    ci-eco2-133-lane-early: passed in 13 s
    ci-eco2-133-top-early: passed in 5 s
    ci-spare-lane-function: passed in 37 s
    ci-spare-top-function: passed in 40 s
    ci-spare-133-lane-function: passed in 38 s
    ci-spare-133-top-function: passed in 40 s
    ci-spare-lane-flow: passed in 119 s
    ci-spare-lane-equiv: passed in 35 s
    ci-spare-lane-floorplan: passed in 15 s
    ci-spare-lane-early: passed in 127 s
    ci-spare-top-early: passed in 6 s
    ci-spare-133-lane-early: passed in 13 s
    ci-spare-133-top-early: passed in 5 s
    ci-lane-function: passed in 27 s
    ci-top-function: passed in 28 s
    ci-eco-function: passed in 39 s
    ci-lane-flow: passed in 34 s
    ci-lane-equiv: passed in 10 s
    ci-lane-early: passed in 49 s
    ci-top-early: passed in 9 s
    ci-lane-floorplan: passed in 13 s
    ci-grade-lane-function: passed in 39 s
    ci-grade-top-function: passed in 43 s
    ci-grade-lane-flow: passed in 59 s
    ci-grade-lane-equiv: passed in 43 s
    ci-grade-lane-early: passed in 120 s
    ci-grade-top-early: passed in 17 s
    ci-grade-lane-floorplan: passed in 3 s
    36 passed, 0 failed

The longest steps are the 120 MHz ECO levels' function checks with coverage
and mutants (469 s in the lane's group, 371 s in the top's). ECO 2's cone
search on the placed spare lane found the same changed input as at the
routed lane, ``u_sample_eval.s1_valid/D``, and proved the same mend on the
placed netlist::

    fix: _25880_/A tied to 0 by spare_c2_tielo3 at 99.1 um
    proved: 1 inputs reached by the patch, 1 of them changed

No named check was dropped, and release 1.1's and 1.2's flow steps stay in
CI. The run shared the machine with R42's sign-off runs, so its time
on a machine of its own would be shorter; that was not measured.
