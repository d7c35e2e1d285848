.. ============================================================================
.. r41_eco2.rst : ECO 2 at both grades, first builds and sign-off runs
.. ============================================================================

===========================================================
R41 Release 1.4: ECO 2 at both grades, first whole runs
===========================================================

ECO 2 was made on release 1.3's routed layouts of both grades, in the
working build, whose release 1.3 final DEFs are byte for byte R38's
(79f5904d..., b7818f2a..., 915cacb3..., 5bdec2f2...). ``make eco2`` ran the
ECO stage at the four levels from ECO 2's synthesis to GDS and views, in
5 minutes a grade. The sign-off command then ran whole at the four ECO
levels, one run at a time at eight threads, each with ``--record`` so that
its figures were written to ``runs/signoff.csv``: 898 s, 503 s and 914 s for
the 120 MHz top and both 133 MHz levels. The 120 MHz lane's run with
``--record`` followed a first whole run that failed on ``record`` alone, for
want of rows. The own checks ran beside them
at a lower priority. Every figure below is from the layouts of commit
c433ef2, which the release run R42 rebuilt byte for byte.

Two earlier builds of this run were not kept. In the first, the sign-off
runs named the bench's case copy with a ``+cases=`` argument, which renames
every run, so the power check found no run named by the locked workload
``test=virus`` (``error run: power.workload is plusargs, or one of the
bench's runs``). ECO 2's bench now takes the copy as its default folder. In
the second, the 133 MHz top's patch took the XOR2 of cluster 2, the TAP's,
256 um away, and the inverter and NAND2 that feed it from cluster 1, with two
nets of 358 and 367 um. Each patch gate now takes the nearest free spare to
the gate or spare that it drives, and the 133 MHz top's patch stays in
cluster 1.

The ECO stage
=============

The cone search found these changed inputs and mends, each proved by the
solver against ECO 2's synthesis::

    lane 120  3,104 candidates  u_sample_eval.s1_valid/D
              fix: _25880_/A tied to 0 by spare_c2_tielo3 at 99.1 um
    top 120     578 candidates  u_ahb_regs.answer_rdata[0]/D, answer_rdata[1]/D
              fix: _4678_/B driven by nand2(inv(_2086_), nor2(_2074_, _2072_)) on spare_c1_nand2_1, spare_c1_inv1, spare_c1_nor2_0
              fix: _4682_/A driven by xor2(inv(_2097_), nand2(_2084_, _2072_)) on spare_c1_xor2_0, spare_c1_inv0, spare_c1_nand2_0
    lane 133  2,258 candidates  u_sample_eval.s1_valid/D
              fix: _27404_/A tied to 0 by spare_c2_tielo3 at 82.0 um
    top 133     605 candidates  u_ahb_regs.answer_rdata[0]/D, answer_rdata[1]/D
              fix: _4701_/A driven by xor2(_2124_, _0498_) on spare_c1_xor2_0
              fix: _4719_/C1 driven by nand2(inv(_2142_), nand2(_0499_, _0498_)) on spare_c1_nand2_1, spare_c1_inv1, spare_c1_nand2_0

In both lanes the released NOR4 of the four confidence bits keeps its place
and takes a spare tie on its bit 0 input, so it computes confidence > 1. In
each lane the first search, on random patterns, chose a net that the solver
then showed wrong (twice at 120 MHz, once at 133 MHz), and the counterexamples
led the next search to the tie. At the tops the first patch was proved. No
released gate is left without a load.

The scratch route held every other net as special wiring (22,850 in the
lane, 6,139 at the top) and routed the changed nets on Metal1 to Metal4 in
about a second, with no router marker and no antenna fault. The changed nets
are listed below (``eco2_nets.json``).

=====  ======  =====================================  ================================================
Grade  Level   Nets                                   Notes
=====  ======  =====================================  ================================================
120    lane    2                                      ``u_col_seq.sample_data[0]`` 316.8 to 436.2 um,
                                                      its Metal5 segment and two Via4 kept and joined;
                                                      ``spare_c2_lo3`` 2.8 to 102.4 um
120    top     14: 5 released, 3 tie, 6 new           all on Metal1 to Metal4, longest 168.1 um
133    lane    2                                      ``u_col_seq.sample_data[0]`` 173.3 to 170.9 um
                                                      (no shape above Metal4); ``spare_c2_lo3`` to
                                                      88.1 um
133    top     11: 4 released, 3 tie, 4 new           all on Metal1 to Metal4, longest 199.5 um
=====  ======  =====================================  ================================================

The lane's final DEF differs from release 1.3's in those two nets alone. The
picture shows the 120 MHz top's patch: cells grey, spares green, the spares
used red, and the changed nets' wires by layer (Metal1 white, Metal2 yellow,
Metal3 cyan, Metal4 magenta).

.. image:: images/r41_top_eco2.png
   :width: 640

Sign-off
========

Every level passed, with ``record`` not applicable since the runs wrote its
rows::

    SIGNOFF PASS fse_lane_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS fse_top_eco2: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS fse_lane_eco2_133: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS fse_top_eco2_133: 31 passed; not applicable: rebuilt, faults, record

Lines from the 120 MHz top's run::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        45 of 45 items passed, 47 s
    PASS  frozen       12 of 12 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  gatesim      24 of 24 items passed, 335 s
    PASS  mutants      2 of 2 items passed, 688 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 896 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... power_mw=118.14 period_ns=8.333 setup_slack_ns=1.077 hold_slack_ns=0.040468 ...

The frozen check held each level to release 1.3's final DEF of the same level
and grade on ports, pins, pin order, outline, base layers, clock tree and the
six held layers, with no exception. Its figures and the goals:

=============  ===========  =============  =============  ===========  =============
Level          Cells added  Cells removed  Cells resized  Cells moved  Nets rerouted
=============  ===========  =============  =============  ===========  =============
lane, 120 MHz  0            0              0              0            2
top, 120 MHz   0            0              0              0            14
lane, 133 MHz  0            0              0              0            2
top, 133 MHz   0            0              0              0            11
=============  ===========  =============  =============  ===========  =============

The sign-off figures, setup at the slow corner and hold at the fast one, are
those of release 1.3 (R38) at every level, since the changed paths keep
several nanoseconds of slack:

==================  ============  ==========  ==========  ==========  ===================  ===============
Level               Setup         Hold        Power       IR drop     Mutants, all / ctrl  Lines / branches
==================  ============  ==========  ==========  ==========  ===================  ===============
lane, 120 MHz       +0.962 ns     +0.056 ns   27.83 mW    0.069%      86.7% / 85%          98.4% / 97.7%
top, 120 MHz        +1.077 ns     +0.040 ns   118.14 mW   0.549%      86.7% / 95%          99.4% / 99.2%
lane, 133 MHz       +0.266 ns     +0.062 ns   30.70 mW    0.067%      86.7% / 85%          98.4% / 97.7%
top, 133 MHz        +0.712 ns     +0.052 ns   130.62 mW   0.461%      86.7% / 95%          99.4% / 99.2%
==================  ============  ==========  ==========  ==========  ===================  ===============

The lanes' mutants are ECO 2's RTL with its bench: 26 of the 30 drawn,
against 27 of release 1.3's draw; the tops catch 83.3% by the main bench
alone, as at every release.

Changed paths
=============

The flat timing of both levels, fill-free and with both levels' metal fill,
timed the inputs that the changed nets reach in release 1.3 (``make
eco2-before``) and release 1.4 (``make eco2-fill-timing``), and the paths
through the patch's own gates; ``make eco2-path-table`` wrote::

    grade    check  corner fill            changed       all reached    patch   worst path through the patch
                                  before    after   before    after    after
    120MHz   setup  slow   no      +3.526   +3.526   +2.568   +2.564   +3.873   u_ahb_regs.addr[1] -> u_ahb_regs.answer_rdata[1]
    120MHz   setup  slow   yes     +3.402   +3.403   +2.375   +2.370   +3.769   u_ahb_regs.addr[1] -> u_ahb_regs.answer_rdata[1]
    120MHz   hold   fast   no      +0.265   +0.264   +0.200   +0.200   +0.453   u_lane0/u_col_seq.sample_data[3] -> u_lane0/u_sample_eval.s1_valid
    120MHz   hold   fast   yes     +0.270   +0.269   +0.203   +0.203   +0.484   u_ahb_regs.addr[0] -> u_ahb_regs.answer_rdata[0]
    133MHz   setup  slow   no      +3.185   +3.184   +2.207   +2.207   +3.393   u_ahb_regs.addr[0] -> u_ahb_regs.answer_rdata[1]
    133MHz   setup  slow   yes     +2.843   +2.842   +1.948   +1.947   +3.159   u_ahb_regs.addr[0] -> u_ahb_regs.answer_rdata[1]
    133MHz   hold   fast   no      +0.243   +0.243   +0.221   +0.204   +0.405   u_lane3/u_col_seq.sample_data[3] -> u_lane3/u_sample_eval.s1_valid
    133MHz   hold   fast   yes     +0.253   +0.252   +0.230   +0.215   +0.453   u_lane3/u_col_seq.sample_data[3] -> u_lane3/u_sample_eval.s1_valid

(register suffixes left out). "changed" is the worst path into the three
changed registers, "all reached" into every input that a changed net reaches
(47 at 120 MHz, 37 at 133 MHz, with each lane's four copies). The largest
move is the 133 MHz top's ``answer_rdata[1]``, +3.994 to +3.393 ns fill-free,
whose three spares stand about 200 um from the gate that they drive.

Masks
=====

``make eco2-masks`` compared release 1.3's and release 1.4's GDS layer by
layer, cell by cell and as placed, for the chip and the lane of each grade.
Every base layer and every held layer (Via4 to TopMetal2, all datatypes) has
no changed shape at either grade; the changed layers are Metal1 to Metal4,
their fill, and Via1 to Via3. The shapes removed and added, as placed in the
chip:

==========  ===========================  ===========================
Layer       120 MHz                      133 MHz
==========  ===========================  ===========================
Metal1      28 / 79, fill 51 / 61        32 / 69, fill 2 / 1
Via1        28 / 43                      32 / 27
Metal2      138 / 186, fill 368 / 342    142 / 160, fill 202 / 241
Via2        42 / 52                      36 / 53
Metal3      96 / 146, fill 810 / 717     78 / 154, fill 311 / 205
Via3        12 / 24                      8 / 18
Metal4      24 / 48, fill 31 / 36        20 / 27, fill 505 / 798
==========  ===========================  ===========================

The 133 MHz Metal4 fill moves most, in the lane cell, where the rerouted
``u_col_seq.sample_data[0]`` runs on Metal4. Each comparison took 10 to
18 s.

Checks seen to fail
===================

- ``make eco2-cone-faults``: the cone search's proof on a patch spoiled at its
  first fix fails at both levels::

      PASS the proof fails on a spoiled patch: _25880_/A as 1
      PASS the proof fails on a spoiled patch: _4678_/B as nor2(inv(_2086_), nor2(_2074_, _2072_))

- ``make eco2-mask-faults``: the mask list fails on a copy of the 120 MHz chip
  GDS with one Activ shape moved, on one with a Metal5 shape moved in the lane
  cell (1 shape in the cell, 4 as placed), on one with a lane placement moved
  one site, and on release 1.3 against a copy with both faults; it passes on a
  Metal2 shape moved and on release 1.3 against itself.
- ``make eco2-unit``: the evaluator's unit bench passes release 1.4's rule on
  ECO 2's RTL, and on release 1.3's RTL passes release 1.3's rule and fails
  release 1.4's on an access check.

The new cases on release 1.3's routed netlists
==============================================

ECO 2's bench ran on release 1.3's synthesis and routed netlists through the
sign-off command's gate simulation, on copies of the 120 MHz ECO
configurations that name release 1.3's files (``make eco2-old-netlists``).
At the lane 18 of 24 runs passed and three runs failed from every start, at
both netlists: reset_core, random1 and random2, the runs whose records the
new rule changes. Their first misses fall in earlier phases whose records
also change, so ``make eco2-new-cases`` ran random1 once more on release
1.3's synthesis and routed lane with a case copy whose phases 0 to 2 keep
release 1.3's records. Phases 0 to 2 passed and the run failed in phase 3::

    phase p3: setup done, streams start [223747.1 ns, clk cycle 26847]
    BENCH FAIL camera 2 record 13 (set 0, position 13): expected 8d0c0206 (camera 2 column 13 bin 3 row 0 row_valid 1 frame 6),
        seen 8d100006 (camera 2 column 13 bin 4 row 0 row_valid 0 frame 6) [test random, 239758.4 ns, clk cycle 28768]
    BENCH FAIL camera 1 record 0 (set 0, position 0): expected 40000e06 (camera 1 column 0 bin 0 row 3 row_valid 1 frame 6),
        seen 40080606 (camera 1 column 0 bin 2 row 1 row_valid 1 frame 6) [test random, 240275.1 ns, clk cycle 28830]

Camera 2's case holds confidence 1 samples at every row's ``tlast`` and
camera 1's in a bin with valid samples. The run stops at its first misses,
so phase 4's cases were not reached on the routed netlist. Each of the
eight new cases was seen to fail alone on release 1.3's RTL, with the other
cameras' records kept at release 1.3's, in runs of their own while the cases
were written; no make target repeats those runs. At the top every run failed on
release 1.3's synthesis and routed top at the ID read after power-on::

    BENCH FAIL after power-on reset: ID reads 46534501, expected 46534502 [test sustained, 872.1 ns, clk cycle 104]

On release 1.4's synthesis and routed netlists the same bench passed every
run at all four levels (the ``gatesim`` lines above).

Own checks
==========

Every own check of release 1.3 ran at both grades on these layouts and
passed (``make eco2-sim-checks``, ``eco2-flat-checks`` and the ``-133``
targets), with the figures of release 1.3:

==============================================  ==========================  ==========================
Check                                           120 MHz                     133 MHz
==============================================  ==========================  ==========================
scan shift                                      4 lane chains of 1,171 to   the same
                                                1,172, 19 top chains
X check (ECO 2's bench)                         pass                        pass
BIST on the routed netlists, random / all ones  BENCH PASS / BENCH PASS     BENCH PASS / BENCH PASS
flat setup (slow) / hold (fast)                 +0.962 / +0.041 ns          +0.266 / +0.052 ns
with both levels' fill                          +0.665 / +0.070 ns          +0.160 / +0.069 ns
insertion, skew                                 2.554, 0.193 ns             2.566, 0.411 ns
register spread, SRAM lead                      0.126, 0.068 ns             0.204, 0.207 ns
boundary paths, views against flat              within 2.3 ps               within 0.9 ps
IR at 1.25 x, VDD / VSS                         0.731% / 0.587%             0.633% / 0.647%
power ratio                                     1.342                       1.331
==============================================  ==========================  ==========================

The hand-off of the working build (``make eco2-handoff``) gathered its files
and passed the SDC check, but failed its date check on the ECO reports, which
the working build had written again after the layouts; the rule now rewrites a
report only when its text changes, and the release run's hand-off passed
(R42).

Not run here
============

The kit's extra DRC rules ran at both tops in their whole runs (the tops'
configurations keep ``extra_rules = true``); at the lanes they are left out of
the whole run, as at release 1.3. On the 120 MHz ECO lane they ran in a run
of their own, ``--only drc`` on a copy of the configuration with
``extra_rules = true``, and passed: 862 rules, 1,781 s. On the 133 MHz ECO lane
they passed in the same way: 862 rules, 2,196 s. ``signoff run --release`` ran on the release run's layouts (R42).
