.. ============================================================================
.. r47_release.rst : release 1.5, whole make signoff of ECO 3 at both grades
.. ============================================================================

=========================================================================
R47 Release 1.5: the whole ``make signoff`` of ECO 3 at both grades
=========================================================================

``make signoff`` ran once from a fresh clone of commit b098342, with an empty
build folder, on the 15-core, 47 GB machine. The run built release 1.1's lane
and released top, release 1.3's four levels and release 1.4's four levels
from synthesis, made ECO 3 on release 1.4's tops at both grades, ran ECO 3's
unit benches, the sign-off command at ``fse_lane_eco2``, ``fse_top_eco3``,
``fse_lane_eco2_133`` and ``fse_top_eco3_133`` one run at a time, and both
grades' own checks, release 1.4's fill-aware timing of the changed inputs,
the mask lists, the changed paths' table, the IR maps and the hand-off: 45
steps, three at a time, each step's own make at one job and the layout and
sign-off runs at eight threads. A CI run from another fresh clone ran beside
its first hour (R48). The run took 135 minutes and every step passed::

    eco3-unit: passed in 98 s
    signoff-lane-eco2: passed in 1067 s, SIGNOFF PASS fse_lane_eco2: 31 passed; not applicable: rebuilt, levels, faults
    signoff-top-eco3: passed in 1851 s, SIGNOFF PASS fse_top_eco3: 32 passed; not applicable: rebuilt, faults
    signoff-lane-eco2-133: passed in 1000 s, SIGNOFF PASS fse_lane_eco2_133: 31 passed; not applicable: rebuilt, levels, faults
    signoff-top-eco3-133: passed in 2071 s, SIGNOFF PASS fse_top_eco3_133: 32 passed; not applicable: rebuilt, faults
    power-ratio-eco3-133: passed in 891 s
    masks: passed in 71 s
    paths: passed in 100 s
    45 passed, 0 failed

The lock check ran and passed at all four levels. Every final DEF equals
R45's and R46's byte for byte (``fse_top_eco3`` c51a6a02...,
``fse_top_eco3_133`` eae6f30b..., release 1.4's 1f709ae1..., 0b1c3dba...,
6e238de2... and fe8a593a...), so release 1.4's layouts rebuild unchanged and
ECO 3's stage repeats exactly.

Figures
=======

The sign-off and own-check figures of the four levels are listed below.

==========================  ==========================  ==========================
Figure                      120 MHz                     133 MHz
==========================  ==========================  ==========================
lane setup, hold            +0.962, +0.056 ns           +0.266, +0.062 ns
top setup, hold             +1.075, +0.040 ns           +0.711, +0.052 ns
flat setup, hold            +0.962, +0.041 ns           +0.266, +0.052 ns
flat with fill              +0.665, +0.070 ns           +0.160, +0.069 ns
clk insertion, skew         2.554, 0.193 ns             2.566, 0.411 ns
register spread, SRAM lead  0.126, 0.068 ns             0.204, 0.207 ns
IR at 1.25 x, VDD, VSS      0.731%, 0.587%              0.633%, 0.647%
power, lane, top            27.83, 118.15 mW            30.70, 130.63 mW
power ratio                 1.342                       1.331
nets rerouted               28                          31
mutants, lane, top          86.7% / 85%, 86.7% / 95%    86.7% / 85%, 86.7% / 95%
coverage, lane, top         98.4% / 97.7%, 99.4% /      98.4% / 97.7%, 99.4% /
                            99.2%                       99.2%
==========================  ==========================  ==========================

The top's setup is 2 ps (120 MHz) and 1 ps (133 MHz) below release 1.4's in
R42, and every other figure equals release 1.4's, since ECO 3 changes a few
data nets and no clock, cell or state-unit path. The changed paths' table
gives, with fill, setup +2.618 to +2.621 ns and hold +0.177 to +0.217 ns at
120 MHz, and setup +2.627 to +2.627 ns and hold +0.181 to +0.197 ns at
133 MHz, on the inputs that the patch changes, before and after. The worst
path through the patch keeps +2.888 ns (120 MHz) and +3.115 ns (133 MHz) of
setup and +0.171 ns and +0.154 ns of hold. The mask lists show changes on
Metal1 to Metal4 and Via1 to Via3 alone at both grades::

    PASS mask list: 11 of 46 layers differ (Metal1.drawing, Metal1.filler, Metal2.drawing, Metal2.filler,
    Via1.drawing, Via2.drawing, Metal3.drawing, Metal3.filler, Via3.drawing, Metal4.drawing, Metal4.filler)

The hand-off's SDC check passed at both grades, with the largest difference
0.050 ps over the top's and the lane's port paths. The unit benches passed on
ECO 3's RTL and failed as required on release 1.4's, as in R46.

Not run
=======

- ``signoff run --release`` at the ECO 3 tops.
- The kit's extra DRC rules at the lanes, which are release 1.4's layouts and
  passed them in R41.
