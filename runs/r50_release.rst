.. ============================================================================
.. r50_release.rst : release 1.6, whole make signoff of ECO 4 at both grades
.. ============================================================================

=========================================================================
R50 Release 1.6: the whole ``make signoff`` of ECO 4 at both grades
=========================================================================

``make signoff`` ran once from a fresh clone of commit 2444795, with an empty
build folder, on the 15-core machine. The run built release 1.1's lane and
released top, release 1.3's four levels, release 1.4's four levels and
release 1.5's tops from synthesis, made ECO 4 on release 1.5's tops at both
grades, ran ECO 4's unit benches, the sign-off command at ``fse_lane_eco2``,
``fse_top_eco4``, ``fse_lane_eco2_133`` and ``fse_top_eco4_133`` one run at
a time, and both grades' own checks, the clear check and its fault on
release 1.5, release 1.5's fill-aware timing of the changed inputs, the mask
lists, the changed paths' table, the IR maps and the hand-off: 51 steps,
three at a time. The run took 172 minutes; 50 steps passed and one
failed, the 120 MHz hand-off (below)::

    eco4-unit: passed in 123 s
    signoff-lane-eco2: passed in 1175 s, SIGNOFF PASS fse_lane_eco2: 31 passed; not applicable: rebuilt, levels, faults
    signoff-top-eco4: passed in 2509 s, SIGNOFF PASS fse_top_eco4: 32 passed; not applicable: rebuilt, faults
    signoff-lane-eco2-133: passed in 1177 s, SIGNOFF PASS fse_lane_eco2_133: 31 passed; not applicable: rebuilt, levels, faults
    signoff-top-eco4-133: passed in 2400 s, SIGNOFF PASS fse_top_eco4_133: 32 passed; not applicable: rebuilt, faults
    reset-clear-fault: passed in 3 s
    handoff-eco4: FAILED in 159 s
    50 passed, 1 failed

The lock check ran and passed at all four levels. Every final DEF equals the
working build's byte for byte: release 1.4's 1f709ae1..., 0b1c3dba...,
6e238de2... and fe8a593a..., release 1.5's c51a6a02... and eae6f30b..., as
in R47, and ECO 4's 89cd0dec... (``fse_top_eco4``) and a7c5e5e3...
(``fse_top_eco4_133``), so releases 1.3 to 1.5 rebuild unchanged and ECO 4's
stage repeats exactly.

Hand-off
========

The 120 MHz hand-off step stopped on the top's spare-cell list::

    FAIL spare list: spare_c0_buf0 is edited but not in the ECO report
    FAIL spare list: spare_c1_buf0 is edited but not in the ECO report

The list took a patch's used spares from its mends and new registers, not
from the buffers that ECO 4's stage adds for long nets. Commit 86ca22c adds
them. It was pulled into the run's clone at minute 120, before the 133 MHz
hand-off step, and the 120 MHz step was run again there once the 120 MHz
steps had ended (``make handoff`` with ECO 4's reads, 121 s)::

    PASS spare list: 171 cells in 9 clusters and groups, written to build/handoff_eco4/fse_top/fse_top_spares.tsv;
    ECO marks: 6 spares used, 8 tie connections cut, 1 tie loads gained
    PASS fse_top func/slow: 633 port paths, largest difference 0.048 ps at scan_out[9]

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
nets rerouted               17                          14
reset clear, AHB, TAP       5.846, 3.183 ns             5.191, 3.543 ns
mutants, lane, top          86.7% / 85%, 86.7% / 95%    86.7% / 85%, 86.7% / 95%
coverage, lane, top         98.4% / 97.7%, 99.4% /      98.4% / 97.7%, 99.4% /
                            99.2%                       99.2%
==========================  ==========================  ==========================

Every figure but the changed paths' equals release 1.5's in R47, since ECO 4
changes a few data and reset nets and no clock, cell or state-unit path. The
changed paths' table gives, with fill, setup +6.833 ns before and +4.840 ns
after and hold +0.306 and +0.333 ns at 120 MHz, and setup +6.578 and +5.399
ns and hold +0.311 and +0.252 ns at 133 MHz, on the inputs that the patch
changes. The worst path through the patch keeps +4.840 ns (120 MHz) and
+5.399 ns (133 MHz) of setup and +0.140 ns and +0.104 ns of hold. The mask
lists show changes on Metal1 to Metal4 and Via1 to Via3 alone at both
grades::

    PASS mask list: 11 of 46 layers differ (Metal1.drawing, Metal1.filler, Metal2.drawing, Metal2.filler,
    Via1.drawing, Via2.drawing, Metal3.drawing, Metal3.filler, Via3.drawing, Metal4.drawing, Metal4.filler)

At 120 MHz the patch's long nets run 2.6 mm on Metal1 in all (37 um at 133
MHz), against 0.3 mm before; they carry the reset of ``core_request``, its
output and the core reset's copy, whose timing the clear check and the
sign-off run cover.

Not run
=======

- ``signoff run --release`` at the ECO 4 tops.
- CI at the run's commit; R51 ran it at commit 38a7353.
