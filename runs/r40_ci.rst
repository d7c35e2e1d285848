.. ============================================================================
.. r40_ci.rst : CI with release 1.3's spare steps
.. ============================================================================

=====================================
R40 CI with release 1.3's spare steps
=====================================

``.ci/run`` ran from fresh clones in the project's usual folder, with empty
build and home folders, on the 15-core machine, while one ``signoff run
--release`` at eight threads ran beside it (R38's release bars), so the
times are longer than on an idle machine.

The first run, at commit e426e1d, failed one step of 27 in 0 s::

    ci-spare-lane-function: FAILED in 0 s
    mv: cannot stat 'build/eco/stamps/src.new': No such file or directory

Two groups start with a step that reads ECO 1's patched sources, and both
makes compared the sources' stamp at the same moment through one file of the
same name, which the first to finish moved away. Each make now writes its sum
to a file of its own (commit 07d6c64). The stamps' sums are unchanged, so no
stage reran for it.

The second run, at commit 07d6c64, passed every step in 698 s against the
aim of 1,200 s::

    ci-model: passed in 0 s
    ci-spare-lane-function: passed in 443 s
    ci-spare-top-function: passed in 467 s
    ci-spare-133-lane-function: passed in 46 s
    ci-spare-133-top-function: passed in 50 s
    ci-spare-lane-flow: passed in 162 s
    ci-spare-lane-equiv: passed in 23 s
    ci-spare-lane-floorplan: passed in 12 s
    ci-spare-lane-early: passed in 51 s
    ci-spare-top-early: passed in 17 s
    ci-spare-133-lane-early: passed in 36 s
    ci-spare-133-top-early: passed in 12 s
    ci-lane-function: passed in 37 s
    ci-top-function: passed in 34 s
    ci-eco-function: passed in 59 s
    ci-lane-flow: passed in 50 s
    ci-lane-equiv: passed in 12 s
    ci-lane-early: passed in 80 s
    ci-top-early: passed in 28 s
    ci-lane-floorplan: passed in 9 s
    ci-grade-lane-function: passed in 57 s
    ci-grade-top-function: passed in 61 s
    ci-grade-lane-flow: passed in 40 s
    ci-grade-lane-equiv: passed in 11 s
    ci-grade-lane-early: passed in 40 s
    ci-grade-top-early: passed in 18 s
    ci-grade-lane-floorplan: passed in 5 s
    27 passed, 0 failed

Coverage and mutants ran once, on release 1.3's 120 MHz configurations
(``fse_lane_spare``, ``fse_top_spare``), which share the RTL and bench of
every release; the 133 MHz spare levels and releases 1.1's and 1.2's
configurations ran lock, design and bench. The spare lane's flow ran through
placement with its stage checks, its equivalence proof passed, and the
floorplan check passed every spare rule on its placed layout. Release 1.1's
and 1.2's flow steps stay in CI, since the time allows them.
