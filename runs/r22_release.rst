.. ============================================================================
.. r22_release.rst : release 1.0, make signoff and the release runs
.. ============================================================================

==================================================
R22 Release 1.0: ``make signoff`` and release runs
==================================================

``make signoff`` ran once from a fresh clone of commit dfb962c with an empty
build folder, at eight threads: both levels from synthesis to GDS with metal
fill and their views, the lane's abstract check, the sign-off command whole at
the lane and then at the top with the kit's density rules on, the project's
own checks, the IR maps and the hand-off. Every step passed, in 6,236 s
(1 h 44 min). ``make handoff`` then ran again on its own. On the same
layouts, ``signoff run --release`` ran at the lane and then at the top, each
alone and in a folder of its own, and the kit's extra DRC rules ran at the
lane in a run of their own. Release 1.0 is tagged ``v1.0``; the tagged commit
differs from dfb962c only in documents, pictures and run records.

The whole run
=============

The steps, as ``make signoff`` printed them::

    lane-final: passed in 290 s
    top-final: passed in 335 s
    top-views: passed in 11 s
    lane-pins: passed in 186 s
    signoff-lane: passed in 996 s, SIGNOFF PASS fse_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff-top: passed in 2346 s, SIGNOFF PASS fse_top: 31 passed; not applicable: frozen, rebuilt, faults
    scan-shift: passed in 170 s
    xcheck: passed in 1 s
    bist-netlist: passed in 652 s
    flat-timing: passed in 98 s
    boundary-timing: passed in 104 s
    ir-budget: passed in 1 s
    power-ratio: passed in 1035 s
    ir-maps: passed in 4 s
    handoff: passed in 7 s

    15 passed, 0 failed

Both configurations have ``[decks] density = true``. The top's drc took 39
minutes of its run, most of it in the density deck's 800 um window rules, and
since the top has fewer than 10,000 cells of its own (6,252) the command ran
the kit's extra rules there too::

    PASS  drc          3 of 3 items passed, 2341 s
            note: decks.extra_rules = false holds only over 10,000 cells, and this design has 6,252: the extra rules were run
    PASS  lvs          12 of 12 items passed, 872 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

The goals include the frozen outline's die area at each level (8,018,525 um2
against at most 8,018,600 at the top, 1,655,876 against 1,655,900 at the
lane).

Own checks
==========

Lines from the own checks of the run::

    PASS setup func/slow: WNS +0.863 ns, TNS 0.000 ns
    PASS hold func/fast: WNS +0.036 ns, TNS 0.000 ns
    PASS clock insertion slow: 2.515 ns (at most 5.1)
    PASS clock skew slow: 0.322 ns (at most 0.7), sinks from 2.193 to 2.515 ns
    PASS setup slow: 0 of 10 paths differ by more than 5 ps, largest +1.7 ps at u_lane1/cfg_wdata[1]
    PASS hold fast: 0 of 10 paths differ by more than 5 ps, largest -0.6 ps at u_lane2/prof_rdata[8]
    PASS rail VDD: top 0.503% + lane 0.039% = 0.542% at the measured power (at most 1.6%), 0.678% at 1.25 times (at most 2%)
    PASS rail VSS: top 0.431% + lane 0.074% = 0.506% at the measured power (at most 1.6%), 0.633% at 1.25 times (at most 2%)
    PASS ratio: virus 62.831 mW / sustained 46.118 mW = 1.362 (at least 1.3), standard cells at the typical corner, each averaged over its whole run

The lane's abstract check found every pin shape on a labelled GDS pin shape and
all drawn GDS metal under the abstract's obstructions or pins. It reads the
drawn datatype, so the lane's TopMetal2 fill, which the abstract leaves out
(R17), is not part of it.

Global route
============

Both levels' last global routes ended without overflow. The lane's ``Final
congestion report`` reads ``Total 919441 214606 23.34% 0 / 0 / 0`` and none of
its incremental routes left any. The top's first route and its closing route
of every net both read ``0 / 0 / 0``::

    Total          1534231        138821            9.05%             0 /  0 /  0
    Total          1586834        140111            8.83%             0 /  0 /  0

The incremental routes after the repairs left 39, 8 and 67 tracks over at
first and rerouted them to none; the congestion report of the last route is
empty. The top's settings differ from R16's in Metal3, which now keeps all its
tracks too (commit 710a5fc): with the lanes' fill zones in their abstract, the
top's TopMetal1 wires over the south lanes fell from 24 to 13, and the closing
route left two tracks over at the junction of the channels before that change.

Release runs
============

``signoff run signoff/fse_lane.toml --release`` passed in 973 s::

    PASS  mutants      2 of 2 items passed, 929 s
    PASS  drc          3 of 3 items passed, 968 s
    SIGNOFF PASS fse_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/fse_top.toml --release`` failed on one bar, the mutants
caught by the main bench alone, as expected; every other check passed,
drc with the density and extra rules included (2,008 s)::

    FAIL  mutants      1 of 2 items passed, 1316 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 2003 s
    SIGNOFF FAIL fse_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The whole run above passed the same bar with the extra bench (26 of 30,
86.7%), which a release does not count. The four survivors are those of R14
and R19.

The kit's extra rules at the lane
=================================

The lane's whole runs leave the kit's extra rules out, as a release does over
10,000 cells. A copy of the lane's configuration with ``extra_rules = true``
ran ``--only drc`` on the release layout, fill included, and passed in 3,325 s::

    PASS  drc          3 of 3 items passed, 3321 s

The top's drc ran the extra rules in both of its runs, with the lanes as
black boxes.

Figures
=======

The figures before this session's work (R15) and at the release are listed
below. R15's layouts had no fill; its timing views came from the layout
tool's own extraction.

=======================================  ==================  ==================
Figure                                   R15                 R22
=======================================  ==================  ==================
lane setup / hold (sign-off)             +0.901 / +0.047 ns  +0.863 / +0.076 ns
top setup / hold (sign-off)              +0.888 / +0.139 ns  +1.288 / +0.036 ns
flat setup / hold                        +0.901 / +0.047 ns  +0.863 / +0.036 ns
core clock insertion / skew (flat)       2.698 / 0.308 ns    2.515 / 0.322 ns
lane / top virus power                   27.23 / 115.62 mW   27.09 / 115.15 mW
IR at 1.25 x, VDD / VSS                  0.615% / 0.600%     0.678% / 0.633%
power-virus ratio                        1.356               1.362
cells, lane / top / all levels           17,555 / 3,494 /    17,555 / 3,509 /
                                         73,714              73,729
top global route overflow                2,155 tracks        0
density rules                            off, failing        on, clean
boundary paths, views against flat       up to 133 ps        1.7 ps
hand-off files                           22                  36
=======================================  ==================  ==================

The top's hold at the fast corner fell to +0.036 ns, now that its views and
the flow time the lanes with the sign-off extraction and the cuts' real
resistance; it is met. The top gained 15 cells from the BIST controller's fix
(commit f9bda48). The lane's hold of +0.076 ns would keep about +0.06 ns with
its fill taken as a grounded net (R17), above R15's +0.047 ns.

Hand-off
========

``make handoff`` gathered 36 files, 13 a level and 10 for the project (IR maps
of both rails at both levels with their voltage files, and the BIST logs on
the routed netlists), with ``manifest.tsv``. Its first lines::

    level     file                       bytes     sha256            commit                 source and run
    fse_lane  fse_lane/fse_lane.odb      52176919  326c009f8c15...   dfb962cfa247+modified  build/fse_lane/final.odb; stage final ...
    fse_lane  fse_lane/fse_lane.gds      65161338  d259eae410f7...   dfb962cfa247+modified  build/fse_lane/final.gds; GDS merge ...

The work tree reads as modified because the run's ``ir-maps`` step redraws the
committed IR pictures in ``doc/images``; the new pictures are committed with
this record.

.. image:: images/r22_ir_top_VDD.png
   :width: 360

.. image:: images/r22_ir_top_VSS.png
   :width: 360

.. image:: images/r22_ir_lane_VDD.png
   :width: 360

.. image:: images/r22_ir_lane_VSS.png
   :width: 360

Not run
=======

The shift mode and the typical corner were not part of the boundary check.
The gate-level runs of the bench were not repeated with the bench phases that
the commit after the tag adds (R21). ``make ci`` ran once in a fresh clone of
the tagged commit with those phases merged (8 passed, 0 failed, 1,067 s), not on
dfb962c alone.
