.. ============================================================================
.. r15_make_signoff.rst : make signoff as a whole from a clean checkout
.. ============================================================================

=====================================================
R15 ``make signoff`` as a whole from a clean checkout
=====================================================

``make signoff`` ran once from a fresh clone of commit a3f2387, with an empty
build folder: both levels from synthesis to GDS and their views, the sign-off
command whole at the lane and then at the top, the project's own checks, the
IR maps and the hand-off. Every step passed.

First attempt
=============

A first whole run, from a clone of commit a6b421a, failed both levels' design
check, since the main bench then held the bind of the faulty-SRAM module
(R14), and both levels' record check, since the sixteen-frame virus had moved
the recorded power::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/fse_tb.sv:2325 bind SRAM_1P_behavioral_bm_bist
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 27.227, recorded as 25.873 (within 0.517)

The bind moved to an extra bench (commit f67e343), and ``signoff run ...
--only power --record`` on that run's layouts renewed the two power figures in
``runs/signoff.csv`` (commit a3f2387). Its other checks all passed, with the
figures below.

The whole run
=============

The steps, as ``make signoff`` printed them::

    lane-final: passed in 59 s
    top-final: passed in 58 s
    top-views: passed in 6 s
    signoff-lane: passed in 747 s, SIGNOFF PASS fse_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    signoff-top: passed in 868 s, SIGNOFF PASS fse_top: 31 passed; not applicable: frozen, rebuilt, faults
    scan-shift: passed in 114 s
    xcheck: passed in 1 s
    bist-netlist: passed in 556 s
    flat-timing: passed in 97 s
    ir-budget: passed in 1 s
    power-ratio: passed in 983 s
    ir-maps: passed in 3 s
    handoff: passed in 3 s

    13 passed, 0 failed

The whole run took 58 minutes at eight threads. The placed top and lane:

.. image:: images/r15_top_place.png
   :width: 520

.. image:: images/r15_lane_place.png
   :width: 520

The figures of the two sign-off runs are listed below.

================================  ======================  ======================
Figure                            Lane                    Top
================================  ======================  ======================
setup slack, slow corner          +0.901 ns               +0.888 ns
hold slack, worst corner          +0.047 ns               +0.139 ns
clock latency, skew               1.543 ns, 0.127 ns      2.475 ns, 0.252 ns
port skew                         0.038 ns                0.155 ns
power (virus workload, typical)   27.23 mW (SRAMs 12.75)  115.62 mW (lanes and
                                                          SRAMs 109.85)
IR drop, worst rail               0.066% (0.79 mV)        0.457% (5.48 mV)
cells, buffers aside              17,555                  3,494 (73,714 in all)
lines, branches covered           98.4%, 97.7%            99.4%, 99.2%
mutants caught, all / control     90% / 85%               86.7% / 95%
DRC, LVS, routing                 clean                   clean
================================  ======================  ======================

The lane's hold rose from +0.027 ns (R10) to +0.047 ns with the hold repair
of R14, and the top's from +0.040 ns (R12) to +0.139 ns on the lane's new
views. The lane's cell count is unchanged (buffers aside), and its setup moved
from +0.881 to +0.901 ns. The virus power rose with its length: the lane from
25.87 to 27.23 mW and the whole design from 110.26 to 115.62 mW.

The top's mutant figure counts the extra bench with faulty SRAMs; by the main
bench alone it is 83.3% (25 of 30), as the run notes, and a release would
judge that. The top's lines and branches by the main bench alone are 98.9% and
98.7%.

The project's own checks
========================

The scan shift passed every chain (the lane's four of 1,157 and 1,158
flip-flops, the same through each lane at the top, and the top's own of 894,
91 and 83), the four-state run found every control output of the top RTL 0 or
1 after reset, and the memory BIST on the routed netlists passed from a random
start and from all ones. Flat timing, both levels' netlists with their
sign-off parasitics::

    PASS setup func/slow: WNS +0.901 ns, TNS 0.000 ns
    PASS hold func/fast: WNS +0.047 ns, TNS 0.000 ns
    PASS setup shift/slow: WNS +1.996 ns, TNS 0.000 ns
    PASS hold shift/fast: WNS +0.047 ns, TNS 0.000 ns
    PASS clock insertion slow: 2.698 ns (at most 5.1)
    PASS clock skew slow: 0.308 ns (at most 0.7), sinks from 2.389 to 2.698 ns

The IR budget and the power ratio::

    PASS rail VDD: top 0.457% + lane 0.035% = 0.492% at the measured power (at most 1.6%), 0.615% at 1.25 times (at most 2%)
    PASS rail VSS: top 0.414% + lane 0.066% = 0.480% at the measured power (at most 1.6%), 0.600% at 1.25 times (at most 2%)
    PASS power sustained: standard cells 46.661 mW (all 86.503 mW less 14 SRAMs' 39.842 mW), activity on 100.0% of the pins (at least 95%), 0 loaded drivers without parasitics
    PASS power virus: standard cells 63.295 mW (all 115.238 mW less 14 SRAMs' 51.944 mW), activity on 100.0% of the pins (at least 95%), 0 loaded drivers without parasitics
    PASS ratio: virus 63.295 mW / sustained 46.661 mW = 1.356 (at least 1.3), standard cells at the typical corner, each averaged over its whole run

The IR maps of both rails at both levels (dark blue no drop, red the rail's
worst: lane 0.425 mV VDD and 0.789 mV VSS, top 5.479 mV VDD and 4.974 mV VSS;
at the top the lanes are macros drawing their own run's power at their pins):

.. image:: images/r15_ir_lane_VDD.png
   :width: 360

.. image:: images/r15_ir_lane_VSS.png
   :width: 360

.. image:: images/r15_ir_top_VDD.png
   :width: 360

.. image:: images/r15_ir_top_VSS.png
   :width: 360

The hand-off gathered 22 files: GDS, LEF, Liberty at three corners, netlist,
SPEF at three corners and the SDC of each mode, for each level.

The top's global routing ended 2,155 tracks over the capacity that the layer
adjustments leave (``Final congestion report``, all of it with free tracks
underneath, most on Metal2 and Metal4 in the vertical channel); detailed
routing then closed with no violation, as at both levels since R09. The
lane's global routing ended one track over.
The kit's extra DRC rules
=========================

The kit's extra DRC rules ran once more on this run's lane GDS, through a copy
of ``signoff/fse_lane.toml`` with ``extra_rules = true`` and ``--only drc``
(49 minutes)::

    PASS  drc          3 of 3 items passed, 2925 s
            note: density was not checked

with ``Number of DRC errors for maximum rule set: 0``. The same on the top's
GDS, whose lanes are black boxes there, took 10 minutes::

    PASS  drc          3 of 3 items passed, 616 s
            note: black boxes, not checked inside: fse_lane (passed in build/signoff/fse_lane/report.json)
            note: density was not checked

The density rules fail for want of metal fill (R14).