.. ============================================================================
.. README.rst : table of the layout and bench runs
.. ============================================================================

====
Runs
====

Each run that decided something has a record beside this table. Figures are
at the slow corner (1.08 V, 125 C) in the functional mode with 5% OCV and 3%
setup uncertainty. R31 to R33 are runs of the 133 MHz grade, whose core clock
is at 7.5 ns; R34's row gives the grade's figures from a run that rebuilt
release 1.1 as well. R36 to R38 are runs of release 1.3, with spare cells
at both grades: their rows give the worst setup of both grades (the 133 MHz
lane's) and the worst hold of all four levels, and the cells of R37 and R38
are the 133 MHz revision's, the function's alone. R41 and R42 are runs of
release 1.4, ECO 2 on release 1.3's layouts at both grades, with rows of the
same kind; ECO 2 adds, removes, resizes and moves no cell. R45 to R47 are
runs of release 1.5, ECO 3 on release 1.4's tops, with rows of the same kind
(R46 gives the 120 MHz flat figures), and R49 and R50 runs of release 1.6,
ECO 4 on release 1.5's tops. Before the clock tree, clocks are ideal and parasitics are
estimated from placement. Hold is given once a tree exists. "n/r" means the
stage does not report the figure yet.

A run's area, where it has one, stands in one of five columns, the others left
empty: the standard-cell area (Cell um2), the standard cells and SRAMs together
(Cell+SRAM um2), the share of the top's band that cells and SRAMs take (Band
use %), the level's placed cells with buffers (Placed cells), or the cells
without buffers and SRAMs (Logic cells), of all levels together for R15 and
R22.

The runs are listed below.

===  ==========  =====  =============  ======  ======  =======  =========  ===  ========  =============  ==========  ============  ===========  ==========================
Run  Date        Level  Stage reached  WNS ns  TNS ns  Hold ns  Overflow   DRC  Cell um2  Cell+SRAM um2  Band use %  Placed cells  Logic cells  Record
===  ==========  =====  =============  ======  ======  =======  =========  ===  ========  =============  ==========  ============  ===========  ==========================
R01  2026-12-20  lane   synthesis      n/r     n/r     n/r      n/r        n/r                                                     see record   `r01_lane_size.rst`
R02  2026-12-20  lane   global route   -0.69   n/r     n/r      0          n/r                                                                  `r02_lane_floorplan.rst`
R03  2026-12-20  lane   placement      +0.99   0       n/r      0, probe   n/r  364,149                                                         `r03_lane_floorplan.rst`
R04  2026-12-20  top    placement      +2.04   0       n/r      0.1%       n/r  218,973                                                         `r04_top_band.rst`
R05  2026-12-20  both   RTL bench      n/r     n/r     n/r      n/r        n/r                                                                  `r05_bench_rtl.rst`
R06  2026-12-20  lane   GDS            +0.90   0       +0.07    0          0              862,252                                               `r06_lane_route.rst`
R07  2026-12-20  top    GDS            +0.84   0       +0.07    751 tr.    0                             49.8                                   `r07_top_route.rst`
R08  2026-12-20  lane   sign-off       +0.746  0       +0.058   0          0    468,866                                                         `r08_lane_signoff.rst`
R09  2026-12-20  both   GDS            +1.188  0       +0.149   1,325 tr.  0                             53.5                                   `r09_band.rst`
R10  2026-12-20  lane   sign-off PASS  +0.881  0       +0.027   0          0    469,206                                                         `r10_lane_signoff.rst`
R11  2026-12-20  lane   sign-off PASS  +0.881  0       +0.027   0          0    469,206                                                         `r12_top_signoff.rst`
R12  2026-12-20  top    sign-off       +0.793  0       +0.040   1,325 tr.  0    118,092                                                         `r12_top_signoff.rst`
R13  2026-12-20  both   own checks     +0.861  0       +0.027   n/r        n/r                                                                  `r13_own_checks.rst`
R14  2026-12-20  both   bench, power   +0.881  0       +0.027   n/r        n/r                                                                  `r14_bench_virus.rst`
R15  2026-12-20  both   sign-off PASS  +0.888  0       +0.047   2,155 adj  0                                                       73,714       `r15_make_signoff.rst`
R16  2026-12-20  top    sign-off part  +1.107  0       +0.124   0          0                                         6,736                      `r16_global_route.rst`
R17  2026-12-20  both   metal fill     n/r     n/r     n/r      n/r        0                                                                    `r17_metal_fill.rst`
R18  2026-12-20  both   views check    n/r     n/r     n/r      n/r        n/r                                                                  `r18_lane_views.rst`
R19  2026-12-20  top    mutants        n/r     n/r     n/r      n/r        n/r                                                                  `r19_mutants.rst`
R20  2026-12-20  lane   sign-off part  +0.863  0       +0.076   0          0                                         22,293                     `r20_views_extraction.rst`
R21  2026-12-20  top    RTL bench      n/r     n/r     n/r      n/r        n/r                                                                  `r21_collisions.rst`
R22  2026-12-20  both   sign-off PASS  +0.863  0       +0.036   0          0                                                       73,729       `r22_release.rst`
R23  2026-12-20  top    RTL bench      n/r     n/r     n/r      n/r        n/r                                                                  `r23_bench.rst`
R24  2026-12-20  top    ECO sign-off   +1.277  0       +0.039   0          0    114,472                                                         `r24_eco.rst`
R25  2026-12-21  both   sign-off PASS  +0.863  0       +0.039   0          0                                                       73,695       `r25_release.rst`
R26  2026-12-21  both   sign-off PASS  +0.863  0       +0.039   0          0                                                       73,695       `r26_release.rst`
R27  2026-12-21  both   fill timing    +0.591  0       +0.048   n/r        n/r                                                                  `r27_fill_timing.rst`
R28  2026-12-21  both   CI             n/r     n/r     n/r      n/r        n/r                                                                  `r28_ci.rst`
R29  2026-12-21  both   sign-off PASS  +0.863  0       +0.039   0          0                                                       73,695       `r29_release.rst`
R30  2026-12-21  both   antennas       n/r     n/r     n/r      n/r        0                                                                    `r30_antenna_strict.rst`
R31  2026-12-21  lane   sign-off part  +0.276  0       +0.066   0          0                                                                    `r31_grade_lane.rst`
R32  2026-12-21  top    sign-off part  +0.624  0       +0.032   0          0                                                                    `r32_grade_top.rst`
R33  2026-12-21  both   sign-off FAIL  +0.276  0       +0.032   0          0                                                       74,883       `r33_grade_signoff.rst`
R34  2026-12-21  both   sign-off PASS  +0.276  0       +0.032   0          0                                                       74,883       `r34_release.rst`
R35  2026-12-21  both   CI             n/r     n/r     n/r      n/r        n/r                                                                  `r35_ci.rst`
R36  2026-12-21  both   GDS, spares    +0.27   0       +0.044   0          0                                                                    `r36_spare_layouts.rst`
R37  2026-12-21  both   sign-off PASS  +0.266  0       +0.040   0          0                                                       74,883       `r37_spare_signoff.rst`
R38  2026-12-21  both   sign-off PASS  +0.266  0       +0.040   0          0                                                       74,883       `r38_release.rst`
R39  2026-12-21  both   GDS, rebuilt   n/r     n/r     n/r      n/r        n/r                                                                  `r39_releases_unchanged.rst`
R40  2026-12-21  both   CI             n/r     n/r     n/r      n/r        n/r                                                                  `r40_ci.rst`
R41  2026-12-21  both   sign-off PASS  +0.266  0       +0.040   0          0                                                       74,883       `r41_eco2.rst`
R42  2026-12-21  both   sign-off PASS  +0.266  0       +0.040   0          0                                                       74,883       `r42_release.rst`
R43  2026-12-22  both   GDS, rebuilt   n/r     n/r     n/r      n/r        n/r                                                                  `r43_releases_unchanged.rst`
R44  2026-12-22  both   CI             n/r     n/r     n/r      n/r        n/r                                                                  `r44_ci.rst`
R45  2026-12-22  top    sign-off PASS  +0.711  0       +0.040   0          0                                                                    `r45_eco3.rst`
R46  2026-12-22  top    own checks     +0.962  0       +0.041   0          0                                                                    `r46_eco3_checks.rst`
R47  2026-12-22  both   sign-off PASS  +0.266  0       +0.040   0          0                                                       74,883       `r47_release.rst`
R48  2026-12-22  both   CI             n/r     n/r     n/r      n/r        n/r                                                                  `r48_ci.rst`
R49  2026-12-23  top    sign-off       +0.711  0       +0.040   0          0                                                                    `r49_eco4.rst`
R50  2026-12-23  both   sign-off PASS  +0.266  0       +0.040   0          0                                                       74,883       `r50_release.rst`
R51  2026-12-23  both   CI             n/r     n/r     n/r      n/r        n/r                                                                  `r51_ci.rst`
===  ==========  =====  =============  ======  ======  =======  =========  ===  ========  =============  ==========  ============  ===========  ==========================
