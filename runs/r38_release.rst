.. ============================================================================
.. r38_release.rst : release 1.3, whole make signoff of both spare grades
.. ============================================================================

=====================================================================
R38 Release 1.3: the whole ``make signoff`` of both spare revisions
=====================================================================

``make signoff`` ran once from a fresh clone of commit c8b2eae, in the
project's usual folder, with an empty build folder and an empty home folder,
on the 15-core, 47 GB machine. The run built release 1.1's lane, released top
and changed top, whose pins and final DEFs the spare levels keep, and release
1.3's four levels, each from synthesis in a folder of its own. It ran the
sign-off command at ``fse_lane_spare``, ``fse_top_spare``,
``fse_lane_spare_133`` and ``fse_top_spare_133``, and both grades' own checks,
the floorplan check with its spare rules, the IR maps and the hand-off with
the spare-cell lists: 37 steps, three at a time, each step's own make at one
job and the layout and sign-off runs at eight threads. The machine ran one
other job beside it at two threads and a lower priority, the kit's extra DRC
rules on R36's 133 MHz spare lane (below).

The whole run
=============

The steps, as ``make signoff`` printed them::

    eco-src: passed in 0 s
    lane-final: passed in 185 s
    eco-unit: passed in 10 s
    spare-lane: passed in 233 s
    spare-lane-133: passed in 244 s
    lane-pins-spare: passed in 125 s
    top-final: passed in 214 s
    lane-pins-spare-133: passed in 158 s
    eco: passed in 239 s
    spare-top: passed in 244 s
    floorplan-spare: passed in 3 s
    spare-top-133: passed in 230 s
    xcheck-spare: passed in 1 s
    scan-shift-spare: passed in 137 s
    signoff-lane-spare: passed in 685 s, SIGNOFF PASS fse_lane_spare: 31 passed; not applicable: rebuilt, levels, faults
    floorplan-spare-133: passed in 4 s
    scan-shift-spare-133: passed in 134 s
    xcheck-spare-133: passed in 1 s
    fill-timing-spare: passed in 316 s
    bist-netlist-spare: passed in 471 s
    bist-netlist-spare-133: passed in 461 s
    fill-timing-spare-133: passed in 309 s
    signoff-top-spare: passed in 1429 s, SIGNOFF PASS fse_top_spare: 32 passed; not applicable: rebuilt, faults
    flat-timing-spare: passed in 111 s
    ir-budget-spare: passed in 1 s
    boundary-timing-spare: passed in 113 s
    ir-maps-spare: passed in 3 s
    handoff-spare: passed in 81 s
    power-ratio-spare: passed in 414 s
    signoff-lane-spare-133: passed in 720 s, SIGNOFF PASS fse_lane_spare_133: 31 passed; not applicable: rebuilt, levels, faults
    signoff-top-spare-133: passed in 1364 s, SIGNOFF PASS fse_top_spare_133: 32 passed; not applicable: rebuilt, faults
    ir-budget-spare-133: passed in 1 s
    flat-timing-spare-133: passed in 72 s
    boundary-timing-spare-133: passed in 75 s
    ir-maps-spare-133: passed in 3 s
    handoff-spare-133: passed in 82 s
    power-ratio-spare-133: passed in 378 s
    ...
    37 passed, 0 failed

Each step's whole output followed, in the order of the steps, then the count
line ``37 passed, 0 failed``, and make ended with status 0. The whole took
5,242 s of wall time (87 min), from 17:29:19 to 18:56:41. The four sign-off
runs one after another took 4,198 s of it.

The clone stood where the command finds the locked limits, so the lock check
ran in all four whole runs and passed (3 of 3 items at each: 0 of 428
locked files missing or changed, no pending row off the locked list, and
each configuration including the locked limits file of its own name). Each
run's ``record`` check compared its figures with the rows that R37 had
written, 17 items each, and passed.

Layouts
=======

The final DEFs, for later runs to compare against::

    79f5904dedf9a59bf222459f42ab12d0  build/fse_lane_spare/final.def
    b7818f2a6e0dc7434fab5771fb3186b8  build/fse_top_spare/final.def
    915cacb35a97aec307b68d8b84f9cc0f  build/fse_lane_spare_133/final.def
    5bdec2f25d8869ce442bef5123ad1f95  build/fse_top_spare_133/final.def

They are byte for byte those of R36 and R37, so every figure of those
records holds for this run's layouts. Release 1.1's final DEFs are R29's and
R34's (R39).

Sign-off
========

Lines from the 133 MHz top's run, the last of the four::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        45 of 45 items passed, 55 s
    PASS  frozen       4 of 4 items passed, 66 s
    PASS  mutants      2 of 2 items passed, 989 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 1361 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fse_top_spare_133: 32 passed; not applicable: rebuilt, faults

The sign-off figures, at the slow corner for setup and the fast corner for
hold:

==================  ============  ==========  ==========  ==========  ========  ==========
Level               Setup         Hold        Power       IR drop     Cells     Mutants
==================  ============  ==========  ==========  ==========  ========  ==========
lane, 120 MHz       +0.962 ns     +0.056 ns   27.83 mW    0.069%      17,555    90% / 85%
top, 120 MHz        +1.077 ns     +0.040 ns   118.14 mW   0.549%      3,475     86.7% / 95%
lane, 133 MHz       +0.266 ns     +0.062 ns   30.70 mW    0.067%      17,851    90% / 85%
top, 133 MHz        +0.712 ns     +0.052 ns   130.62 mW   0.461%      3,479     86.7% / 95%
==================  ============  ==========  ==========  ==========  ========  ==========

The cells are the size check's, the function's alone with buffers and ties
aside: 73,695 in all at 120 MHz and 74,883 at 133 MHz, as at releases 1.1
and 1.2. Coverage is 98.4% of lines and 97.7% of branches at the lanes,
99.4% and 99.2% at the tops. The tops' mutants are 83.3% by the main bench
alone.

Own checks
==========

Lines from the own checks, 120 MHz first::

    PASS spares.area 2.70% against 1% to 3% (spares 12189 um2 in 28 clusters and 65 gate groups, ...)
    PASS spares.coverage 28 clusters (and 65 gate groups), 4631 functional flip-flops; the worst,
         u_cost_image.g_bank[0].u_bank.rdata[41]$_DFF_P_, is 196.8 um from spare_c11 (at most 200 um)
    PASS spares.coverage_state 65 gate groups, 1100 state-unit flip-flops; the worst, ... is 73.6 um from spare_g9
    PASS spares.area 2.54% against 1% to 3% (spares 2629 um2 in 9 clusters and 0 gate groups, ...)
    PASS spares.clocks both flip-flops of every cluster on one clock port, on chains of that clock, ...: clk 6, hclk 2, tck 1
    PASS setup func/slow: WNS +0.962 ns, TNS 0.000 ns
    PASS hold func/fast: WNS +0.041 ns, TNS 0.000 ns
    PASS clock insertion slow: 2.554 ns (at most 5.1)
    PASS clock skew slow: 0.193 ns (at most 0.7), sinks from 2.361 to 2.554 ns
    PASS rail VDD: top 0.549% + lane 0.035% = 0.584% at the measured power (at most 1.6%), 0.730% at 1.25 times (at most 2%)
    PASS rail VSS: top 0.400% + lane 0.069% = 0.470% at the measured power (at most 1.6%), 0.587% at 1.25 times (at most 2%)
    PASS ratio: virus 65.818 mW / sustained 49.029 mW = 1.342 (at least 1.3), ...
    PASS spare list: 922 cells in 93 clusters and groups, written to build/handoff_spare/fse_lane/fse_lane_spares.tsv
    PASS spare list: 171 cells in 9 clusters and groups, written to build/handoff_spare/fse_top/fse_top_spares.tsv
    hand-off: 46 files in build/handoff_spare (fse_lane 18, fse_top 18, project 10), listed in build/handoff_spare/manifest.tsv

and at 133 MHz::

    PASS spares.coverage 28 clusters (and 65 gate groups), 4631 functional flip-flops; the worst, ... is 197.4 um from spare_c23
    PASS spares.coverage_state 65 gate groups, 1100 state-unit flip-flops; the worst, ... is 74.8 um from spare_g2
    PASS spares.coverage 9 clusters (and 0 gate groups), 1072 functional flip-flops; the worst,
         g_cam[0].u_slice.last_seen$_DFF_PP0_, is 283.5 um from spare_c8 (at most 300 um)
    PASS setup func/slow: WNS +0.266 ns, TNS 0.000 ns
    PASS hold func/fast: WNS +0.052 ns, TNS 0.000 ns
    PASS clock insertion slow: 2.566 ns (at most 5.1)
    PASS clock skew slow: 0.411 ns (at most 0.7), sinks from 2.155 to 2.566 ns
    PASS clock register spread slow: 0.204 ns (at most 0.4), registers from 2.362 to 2.566 ns
    PASS clock SRAM advance slow: 0.207 ns ahead of the earliest register (at most 0.3), ...
    PASS rail VDD: top 0.461% + lane 0.046% = 0.506% at the measured power (at most 1.6%), 0.633% at 1.25 times (at most 2%)
    PASS rail VSS: top 0.451% + lane 0.067% = 0.517% at the measured power (at most 1.6%), 0.647% at 1.25 times (at most 2%)
    PASS ratio: virus 72.610 mW / sustained 54.565 mW = 1.331 (at least 1.3), ...
    hand-off: 46 files in build/handoff_spare_133 (fse_lane 18, fse_top 18, project 10), listed in build/handoff_spare_133/manifest.tsv

The fill timing at 133 MHz, as printed (flat: the top and four lanes)::

    timing mode   corner check    no fill      fill  diff ps  TNS fill
    flat   func   slow   setup    +0.2657   +0.1601   -105.6    0.0000
    flat   func   fast   hold     +0.0522   +0.0686    +16.4    0.0000
    flat   shift  slow   setup    +1.8883   +1.8688    -19.5    0.0000
    flat   shift  fast   hold     +0.0522   +0.0686    +16.4    0.0000

and at 120 MHz +0.665 ns of setup and +0.070 ns of hold with fill in the
functional mode. Every scan chain shifted its pattern out after exactly its
length (4 lane chains of 1,171 to 1,172 flip-flops, 19 at the top), the
four-state check found every control output of the top known after reset,
and the BIST passed on the routed netlists from random and all-ones starts
at both grades.

Release bars
============

After the whole run, ``signoff run --release`` ran at the four levels, one
at a time at eight threads, each in a folder of its own:
::

    fse_lane_spare: 703 s, SIGNOFF PASS fse_lane_spare: 31 passed; not applicable: rebuilt, levels, faults
    fse_top_spare: 1,308 s, SIGNOFF FAIL fse_top_spare (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults
        FAIL  mutants      1 of 2 items passed, 963 s
                fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    fse_lane_spare_133: 706 s, SIGNOFF PASS fse_lane_spare_133: 31 passed; not applicable: rebuilt, levels, faults
    fse_top_spare_133: 1,324 s, SIGNOFF FAIL fse_top_spare_133 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

Both lanes pass the release bars. Both tops fail on one bar alone, the
mutants that the main bench catches without the extra bench, 25 of 30
(83.3%, bar 85%), as releases 1.1's and 1.2's tops do (R29, R34): the RTL and
bench are theirs, and the survivors are the same (3, 14, 19, 20 and 21 by the
main bench; README, section 2).

The kit's extra rules
=====================

The lanes' whole runs leave the kit's extra DRC rules out (``extra_rules =
false``, as at a release at this size). They ran apart on R36's spare lanes,
whose final DEFs are this run's, with ``--only drc`` on a copy of each
configuration with ``extra_rules = true``: the 133 MHz lane beside the whole
run at two threads, the 120 MHz lane after the release bars at four::

    PASS  drc          3 of 3 items passed, 2482 s        (133 MHz)
    PASS  drc          3 of 3 items passed, 876 s         (120 MHz)
    ... ran 862 KLayout rules, density; markers in ...

KLayout's ``strmcmp`` found no difference between either layout's GDS and
this run's. The tops run the extra rules in their whole runs.
