.. ============================================================================
.. r51_ci.rst : CI with release 1.6's ECO 4 steps
.. ============================================================================

=====================================
R51 CI with release 1.6's ECO 4 steps
=====================================

``.ci/run`` ran from a fresh clone of commit 38a7353 with empty build and
home folders, on the 15-core machine, beside the whole sign-off run of
``fse_top_eco4_133`` (R49). CI now runs ECO 4's unit benches, lock, design,
bench, coverage and mutants at ECO 4's 120 MHz top, lock, design and bench at
its 133 MHz top, and early runs at both ECO 4 tops on their syntheses. ECO 3's
tops keep lock, design and bench, their coverage and mutants giving way to
ECO 4's, since ECO 4 changes only the toggles that the core reads.

It passed its 46 steps in 1,516 s, over the aim of 1,200 s. Its groups took
1,320 s (the top's, ECO 4's function checks 667 s of it), 1,484 s (the
lanes', with ECO 4's 133 MHz function checks at 214 s and ECO 2's lane
function checks at 823 s), 1,322 s and 269 s::

    ci-eco4-unit: passed in 154 s
    ci-eco4-top-function: passed in 667 s
    ci-eco4-133-top-function: passed in 214 s
    ci-eco4-top-early: passed in 14 s
    ci-eco4-133-top-early: passed in 39 s
    ci-eco3-unit: passed in 149 s
    ci-eco3-top-function: passed in 115 s
    ci-eco3-133-top-function: passed in 102 s
    ci-eco2-lane-function: passed in 823 s
    46 passed, 0 failed

Commit e0519f9 then moved ECO 4's and ECO 3's 133 MHz function checks, ECO
3's unit benches and release 1.2's function checks into the fourth group, which
had only the short flows of releases 1.1 and 1.2. From the times above the
groups take 1,218 s, 1,127 s, 1,173 s and 877 s beside a sign-off run. R48
measured CI alone at about 0.55 to 0.8 of its time beside other work.

Not done
--------

- CI was not run again after the new balance; the landing's own CI run gives
  its time.
