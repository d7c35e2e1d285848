.. ============================================================================
.. r48_ci.rst : CI with release 1.5's ECO 3 steps
.. ============================================================================

========================================
R48 CI with release 1.5's ECO 3 steps
========================================

``.ci/run`` ran from fresh clones with empty build and home folders, on the
15-core machine. CI now runs ECO 3's unit benches, lock, design, bench,
coverage and mutants at ECO 3's 120 MHz top, lock, design and bench at its
133 MHz top, and early runs at both ECO 3 tops on their syntheses, beside the
steps that R44 had.

The first run, at commit b098342, ran beside the release run R47's layout
builds and passed its 41 steps in 1,405 s, over the aim of 1,200 s. The
lanes' group took 1,363 s of it, its coverage and mutants of ECO 2's lane
615 s.

The second run, at commit f7e6694, ran alone and passed its 41 steps in
1,246 s, still over the aim. Its groups took 762 s (the top's), 1,219 s (the
lanes'), 673 s and 216 s, so the lanes' group set the time::

    ci-model: passed in 2 s
    ci-eco3-unit: passed in 108 s
    ci-eco3-top-function: passed in 568 s
    ci-eco3-133-top-function: passed in 68 s
    ci-eco3-top-early: passed in 12 s
    ci-eco3-133-top-early: passed in 13 s
    ci-eco2-lane-function: passed in 433 s
    ci-eco2-top-function: passed in 74 s
    ci-eco2-133-lane-function: passed in 92 s
    ci-eco2-133-top-function: passed in 69 s
    ci-eco2-lane-cones: passed in 197 s
    ci-eco2-lane-early: passed in 24 s
    ci-eco2-top-early: passed in 14 s
    ci-eco2-133-lane-early: passed in 25 s
    ci-eco2-133-top-early: passed in 12 s
    ci-spare-lane-function: passed in 71 s
    ci-spare-top-function: passed in 84 s
    ci-spare-133-lane-function: passed in 87 s
    ci-spare-133-top-function: passed in 87 s
    ci-spare-lane-flow: passed in 143 s
    ci-spare-lane-equiv: passed in 14 s
    ci-spare-lane-floorplan: passed in 4 s
    ci-spare-lane-early: passed in 43 s
    ci-spare-top-early: passed in 15 s
    ci-spare-133-lane-early: passed in 32 s
    ci-spare-133-top-early: passed in 15 s
    ci-lane-function: passed in 62 s
    ci-top-function: passed in 52 s
    ci-eco-function: passed in 74 s
    ci-lane-flow: passed in 23 s
    ci-lane-equiv: passed in 20 s
    ci-lane-early: passed in 49 s
    ci-top-early: passed in 14 s
    ci-lane-floorplan: passed in 5 s
    ci-grade-lane-function: passed in 77 s
    ci-grade-top-function: passed in 83 s
    ci-grade-lane-flow: passed in 22 s
    ci-grade-lane-equiv: passed in 10 s
    ci-grade-lane-early: passed in 43 s
    ci-grade-top-early: passed in 23 s
    ci-grade-lane-floorplan: passed in 7 s

The function checks of release 1.1's to 1.4's tops then moved from the lanes'
group to the top's (commit 177329f), which leaves about 1,076 s in the top's
group and 905 s in the lanes'.

The third run, at commit 177329f, ran alone and passed its 41 steps in
1,063 s, within the aim. Its groups took 1,036 s (the top's), 852 s (the
lanes'), 673 s and 204 s; the ECO 3 steps gave::

    ci-eco3-unit: passed in 113 s
    ci-eco3-top-function: passed in 556 s
    ci-eco3-133-top-function: passed in 83 s
    ci-eco3-top-early: passed in 14 s
    ci-eco3-133-top-early: passed in 15 s
    41 passed, 0 failed
    CI exit 0 in 1063 s
