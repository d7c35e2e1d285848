.. ============================================================================
.. r46_eco3_checks.rst : ECO 3's own checks, unit benches and review
.. ============================================================================

R46 ECO 3's own checks, unit benches and review
===============================================

The machine had been replaced, so the working build started empty. Releases
1.3 and 1.4 and ECO 3 at both grades were built again from synthesis
(``make -j3`` of the ECO 3 steps of ``make signoff``, 38 minutes). Every
final DEF equals R45's byte for byte::

    fse_lane_eco2     1f709ae16712d88c76fefca9e2bf07c9
    fse_top_eco2      0b1c3dba8d3444bf751d00ddb6e77935
    fse_lane_eco2_133 6e238de22f6e442d8c77674c9d36bb7f
    fse_top_eco2_133  fe8a593a5eea0647104297038a685315
    fse_top_eco3      c51a6a02bc736777f5ba1f18dd34cece
    fse_top_eco3_133  eae6f30b91a8bcc45eba9a4b6ad8b049

The pictures below (``make eco3-images``) show each top's band, with the
spares that ECO 3 uses in red and the changed nets' wires by layer (Metal1
white, Metal2 yellow, Metal3 cyan, Metal4 magenta), at 120 MHz and at
133 MHz, cells grey and the other spares green. The long nets at the right
run about 630 um between the spare flip-flop that holds ``tap_live``
(``spare_c5_flop0``) and the BIST controller.

.. image:: images/r46_top_eco3.png
   :width: 640

.. image:: images/r46_top_eco3_133.png
   :width: 640

Steps of ``make signoff`` in the working build
----------------------------------------------

``make signoff`` (release 1.5's steps) then ran in the working build. It was
stopped once the 120 MHz levels and every own check that does not wait for
the 133 MHz sign-off runs had ended, so that the release run R47 could start
from a fresh clone. Every step that ended passed but one::

    signoff-lane-eco2: passed in 1163 s, SIGNOFF PASS fse_lane_eco2: 31 passed
    signoff-top-eco3: passed in 2083 s, SIGNOFF PASS fse_top_eco3: 32 passed
    scan-shift-eco3, scan-shift-eco3-133, xcheck-eco3: passed
    bist-netlist-eco3, bist-netlist-eco3-133: passed
    lane-pins-eco3, lane-pins-eco3-133: passed
    fill-timing-before, fill-timing-eco3 (and -133): passed
    masks: passed
    flat-timing-eco3, boundary-timing-eco3, ir-budget-eco3, ir-maps-eco3,
    handoff-eco3, power-ratio-eco3: passed
    paths: FAILED in 10 s

The changed paths' table stopped on a register with no path::

    no path into a changed register in build/fse_top_eco3/flatchecks/fill_timing/sta/flat_nofill_func_slow/named_setup.rpt

ECO 3's changed inputs include the reset pin of ``answer_error``, which the
patch ties high, so that register has no timed path after the ECO, and the
spare flip-flops that hold ``core_up`` and ``tap_live`` had none before it.
The table now shows such a register as "none" or "new" and leaves out the
other grade's spare; its summary rows still fail on a missing report or a
negative slack. On the same reports it gives, with fill::

    grade    check  corner fill            changed       all reached    patch
                              before    after   before    after    after
    120MHz   setup  slow   yes     +2.618   +2.621   +2.174   +1.735   +2.888
    120MHz   hold   fast   yes     +0.177   +0.217   +0.177   +0.217   +0.171
    133MHz   setup  slow   yes     +2.627   +2.627   +0.831   +0.468   +3.115
    133MHz   hold   fast   yes     +0.181   +0.197   +0.181   +0.197   +0.154

At 120 MHz the own checks of the whole levels gave::

    PASS setup func/slow: WNS +0.962 ns          PASS hold func/fast: WNS +0.041 ns
    PASS clock insertion slow: 2.554 ns          PASS clock skew slow: 0.193 ns
    PASS clock register spread slow: 0.126 ns    PASS clock SRAM advance slow: 0.068 ns
    flat   func   slow   setup    +0.9619   +0.6652   -296.7  (without, with fill)
    flat   func   fast   hold     +0.0405   +0.0698    +29.3
    PASS rail VDD: 0.731% at 1.25 times (at most 2%)
    PASS rail VSS: 0.587% at 1.25 times (at most 2%)
    PASS ratio: virus 65.820 mW / sustained 49.031 mW = 1.342 (at least 1.3)
    PASS fse_top func/slow: 631 port paths, largest difference 0.050 ps

These equal release 1.4's (R42) at every figure given, as a change of a few
data nets far from the clock and the state units should.

Unit benches
------------

``make eco3-unit`` synthesizes the AHB bridge and the BIST controller flat
from each RTL, puts delay elements before the data pins of named flop groups,
and runs the benches of the Specification, section 17.7. In 82 s at four
threads it passed on ECO 3's RTL and failed as required on release 1.4's::

    FAIL control_late  stale OKAY reads 45, torn OKAY reads 0, late OKAY reads 0, responses with no transfer 0
    FAIL torn          stale OKAY reads 0, torn OKAY reads 30, late OKAY reads 0, responses with no transfer 0
    FAIL offset 0.200 ns: read of 0008 ended OKAY with 0000000a (previous read's data), expected 00000345
    FAIL replay_idle   replay sweep, toggle delay 1.50 ns, lanes idle: 17 of 320 pulses fail
    FAIL width 0.80 position 0.40: trst_n pulse after a served request started 1 more runs (1 table clears)
    FAIL judge_state   judgement sweep: 15 of 251 offsets give a split outcome at 0.045 0.145 0.245 0.345

On ECO 3's RTL every run passed, and ECO 1's unit bench passed its 11 runs.
That bench first failed two runs on ECO 3's RTL
(``read 0004 returned 0000000c with OKAY, expected one of 00000000``): it
allowed a read the value from before a core reset only within one ``hclk``
period of the reset, while ECO 3's bridge can still decide the response at
the first ``hclk`` edge after it, and the master takes it one edge later.
ECO 3's bench patch widens that window to two periods, as the Interface
Specification, section 8, now states.

Review
------

A review of ECO 3 (design review, section 3) found that the bridge now
clears its request toggle one ``hclk`` edge later than release 1.4, so a core
reset shorter than about two ``hclk`` periods lets the core take the request
again after its release (DR-20). A mend that keeps the first-edge clear was
tried in a scratch copy: the toggle cleared from the synchronizer's output as
in release 1.4, with the end of a transfer compared against a copy of the
toggle that the core reset does not clear, in two forms. ECO 3's stage found
a spare flip-flop for the copy and stopped at both::

    new register: u_ahb_bridge.request_sent on spare_c0_flop1 at 70.1 um
    no gate input of the cone of ('u_ahb_bridge.ahb_hrdata[0]', 'D') can be mended from spares

The mend changes two inputs of one cone, and the search mends one gate input
at a time. The change was not made. The documents state the minimum length
of ``rst_n`` in ``hclk`` periods, and of ``trst_n`` (DR-22), instead.

Not done
--------

- The 133 MHz sign-off runs and the own checks that read them were left to
  R47.
- No project test shows DR-20; the review's own simulation did.
