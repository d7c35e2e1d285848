.. ============================================================================
.. r37_spare_signoff.rst : first whole sign-off of the four spare levels
.. ============================================================================

==============================================================
R37 Release 1.3: first whole sign-off runs and the own checks
==============================================================

The sign-off command ran whole, one run at a time at eight threads, at the
four spare levels of R36's layouts (the flow of commit be55c27, which the
release run's commit c8b2eae keeps), each with ``--record`` so that its main
figures were written to ``runs/signoff.csv`` for later runs to compare. The
project's own checks ran on the same layouts at both grades beside them, at a
lower priority. The runs took 804 s (120 MHz lane), 1,530 s (120 MHz top),
729 s (133 MHz lane) and 1,459 s (133 MHz top).

Sign-off
========

Every level passed, with ``record`` not applicable since the runs wrote
its rows::

    SIGNOFF PASS fse_lane_spare: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS fse_top_spare: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS fse_lane_spare_133: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS fse_top_spare_133: 31 passed; not applicable: rebuilt, faults, record

Lines from the 133 MHz lane's run::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  frozen       4 of 4 items passed, 99 s
    PASS  electrical   19 of 19 items passed, 211 s
    PASS  slack        39 of 39 items passed, 220 s
    PASS  drc          3 of 3 items passed, 527 s
    PASS  ir           2 of 2 items passed, 625 s
    PASS  mutants      2 of 2 items passed, 724 s
    figures: ... synth_cells=18389 ... power_mw=30.697 period_ns=7.5 setup_slack_ns=0.2657 hold_slack_ns=0.06222 ...

The lock check found the locked limits and passed at every level, each
configuration including the limits file of its own name. ``frozen`` kept the
ports, pins, pin order and outline of release 1.1's final DEFs at all four.
No configuration has an ``[[allow]]`` or any other entry for the spares.

The worst setup paths of both lanes are the 512x64 read paths into their
capture registers, as at releases 1.1 and 1.2 (133 MHz lane, slow corner)::

    0.2657 u_cost_image.g_bank[1].u_bank.u_macro -> u_cost_image.g_bank[1].u_bank.rdata[60]$_DFF_P_
    0.2658 u_cost_image.g_bank[1].u_bank.u_macro -> u_cost_image.g_bank[1].u_bank.rdata[58]$_DFF_P_

Own checks
==========

Lines from the own checks, 120 MHz and then 133 MHz where both are given::

    PASS lane: 4 chains, 0 failed          (1,171 to 1,172 flip-flops a chain, spares included)
    PASS top: 19 chains, 0 failed
    PASS xcheck: control outputs of fse_top known after reset
    PASS bist-netlist, random start: BENCH PASS on the routed netlists, run in 53 s
    PASS bist-netlist, all-ones start: BENCH PASS on the routed netlists, run in 46 s
    PASS clock sinks slow: top 908, u_lane0 4687, u_lane1 4687, u_lane2 4687, u_lane3 4687, sram 28
    PASS clock insertion slow: 2.554 ns (at most 5.1)                            2.566 ns
    PASS clock skew slow: 0.193 ns (at most 0.7)                                 0.411 ns
    PASS clock register spread slow: 0.126 ns (at most 0.4)                      0.204 ns
    PASS clock SRAM advance slow: 0.068 ns ahead of the earliest register        0.207 ns (at most 0.3)
    PASS rail VDD: ... 0.730% at 1.25 times (at most 2%)                         0.633%
    PASS rail VSS: ... 0.587% at 1.25 times (at most 2%)                         0.647%
    PASS ratio: virus 65.818 mW / sustained 49.029 mW = 1.342 (at least 1.3)     72.610 / 54.565 mW = 1.331
    hand-off: 46 files in build/handoff_spare (fse_lane 18, fse_top 18, project 10)

The boundary check found the lane's views within 2.3 ps of flat timing at
both grades. The fill timing, as printed (worst slack in ns, flat: the top
and four lanes)::

    120 MHz       mode   corner check    no fill      fill  diff ps
    flat          func   slow   setup    +0.9619   +0.6652   -296.7
    flat          func   fast   hold     +0.0405   +0.0698    +29.3
    133 MHz
    flat          func   slow   setup    +0.2657   +0.1601   -105.6
    flat          func   fast   hold     +0.0522   +0.0686    +16.4

Every mode and corner stayed at or above zero with both levels' fill. At
133 MHz the worst path with fill is the state units' issue fan-out
(``u_lane3/u_viterbi.issue_step[1]`` to ``g_unit[0].u_state.candidate[6][14]``),
as in R34, and it loses 106 ps to fill against 36 ps there: the gate groups
stand among the state units, so the placer spreads them a little and their
wires come nearer the fill. The scan shift ran each chain through its spare
flip-flops, whose D is tied low, and every pattern came out after exactly the
chain's length.

Before and after
================

The figures of release 1.3 against the releases that it replaces (R29 at
120 MHz, R34 at 133 MHz) are below.

===============================  ==================  ==================  ==================  ==================
Figure                           1.1, R29            1.3 at 120 MHz      1.2, R34            1.3 at 133 MHz
===============================  ==================  ==================  ==================  ==================
setup, lane / top                +0.863 / +1.277 ns  +0.962 / +1.077 ns  +0.276 / +0.624 ns  +0.266 / +0.712 ns
hold, lane / top                 +0.076 / +0.039 ns  +0.056 / +0.040 ns  +0.066 / +0.032 ns  +0.062 / +0.052 ns
flat setup with fill             +0.591 ns           +0.665 ns           +0.239 ns           +0.160 ns
power, lane / top                27.09 / 115.16 mW   27.83 / 118.14 mW   30.59 / 129.94 mW   30.70 / 130.62 mW
IR at 1.25 times, VDD / VSS      0.678 / 0.633%      0.730 / 0.587%      0.586 / 0.614%      0.633 / 0.647%
power ratio                      1.362               1.342               1.351               1.331
cells, function alone            73,695              73,695              74,883              74,883
spare cells, lane / top          none                922 / 171           none                922 / 171
===============================  ==================  ==================  ==================  ==================

The spares add 56 clock sinks to each lane and 18 to the top. The power and
IR figures moved by up to 3% of their own value, more than the spares' own
share (about 1% more clock sinks and their leakage), since each level was
implemented afresh and its tree and repairs differ from the release's.

Not run here
============

The ``--release`` bars and the release run from a clean checkout are R38.
Release 1.1's and 1.2's rebuilds with the changed scripts are R39.
