.. ============================================================================
.. r23_bench.rst : bench runs for the short fabric reset and the collisions
.. ============================================================================

======================================================================
R23 The short fabric reset at the ports, and the remaining collisions
======================================================================

Release 1.0 answers an AHB request by copying the request toggle when the
access ends. A pulse on ``hresetn`` shorter than an ``hclk`` period, asserted
just after the core has decoded a lane-register read, clears the bridge's
toggle but not the access. The read runs on, and if it ends after the toggle
of the next transfer has reached the core, its answer closes that transfer
with OKAY and the read's data, and the new request is never carried out.
ECO 1 (``eco/rtl.patch``) adds a ready flag that the core side clears with the
fabric reset and sets once idle, and the bridge holds the first transfer after
release until it has seen it. This record covers the bench phase that shows
the fault at the ports, and phases for the collisions that R21 left without
a run or covered in part.

The short fabric reset
======================

The short-reset phase is part of the ECO's bench (``eco/tb.patch``). It runs
at the start of ``+test=reset_ahb``, and alone as ``+test=reset_short``. The bench does not reach into the design, so
the decode is found by counting from the AHB side. The lane-register read's
request toggles at its data edge, and the core decodes it on the third
``clk`` edge after that. Each of the 96 trials asserts ``hresetn`` 0.4 to
7.4 ns after that edge, in steps of 1 ns, and releases it on an ``hclk`` edge
plus a delay within the 5.6 ns input budget, so that the pulse is 1.1 to
12.4 ns long and spans one rising ``hclk`` edge or none. The read is started
from an ``hclk`` edge whose next ``clk`` edge falls early or late in the
``clk`` period, which moves the decode edge against the ``hclk`` edges. The
transfer in the first ``hclk`` cycle after release is a read of ID, a read of
another lane register, or a write with its read-back. Each trial must give
the transfer's own data with OKAY, a write that took effect, and an unchanged
value in the register of the abandoned read, whose write would show.

On release 1.0 the run fails in its first trial::

    BENCH FAIL short reset trial 0 (hresetn 0.40 ns after the decode edge for 9.12 ns, one hclk edge):
        first read of 0000 returned 000000c3, expected 46534501

With the failure limit raised in a scratch copy of the bench, 69 of the 96
trials failed on release 1.0, among them all 18 pulses that span no ``hclk``
edge, and 23 of each kind of first transfer. The write trials end with OKAY
and a read-back of the old value. On the patched RTL all 96 pass, and the
first transfer takes 149 to 199 ns from the release against 84 to 139 ns on
release 1.0, the wait for ready being the difference.

Unit bench of the handshake
===========================

The review of the change (Design Review, DR-17 and DR-19) ran a unit bench of
the bridge and the register file with lane and table models, a jittered
``clk`` and synchronizers whose first stage resolves at random within a
0.4 ns aperture. It joined the ECO as ``eco/unit.patch`` and runs with
``make eco-unit``: six seeds of random traffic with ``hresetn`` pulses of 0.3
to 60 ns, three with core resets as well, a sweep of pulses across the first
ten ``hclk`` edges after a lane read's address phase (2,880 cases) and a sweep
of offsets. It also checks that the held address, direction and data do not
move between a request's launch and the capture that starts it. Its first
scoreboard failed two of the runs with core resets on the patched RTL; both
were its own errors (a read answered at the edge before a core reset and
taken at the next, and a write raised after the core's reset and then cut
off, which the specification lets land), and were mended. Then::

    patched RTL: 11 of 11 runs pass (0 stale reads, 0 moved requests, 0 of 2,880 in the sweep)
    release 1.0 (make eco-unit ECO_UNIT_RTL=rtl): 10 of 11 runs fail
        stale OKAY reads 2 to 13 a run, moved held requests 4 to 8, edge sweep 68 of 2,880

The stability check failed on a mutated copy whose bridge loads the write
data a cycle after the launch (about 22,000 moved requests a run).

Collision phases
================

The phases below were added to the runs whose subject they share. The numbers
are those of R21's list of collisions.

====  ===========================  ===============================================
No.   Run and place                What it checks
====  ===========================  ===============================================
2     ``bist``, after p3           AHB and TAP starts with the TAP request
                                   reaching the core in the BIST_CTRL write's
                                   decode cycle and two cycles after it: one run
                                   and BIST_REFUSED
3     ``bist``, after p3           a STATUS read decoded in the first cycle of a
                                   TAP-started run and one decoded before it:
                                   BIST_BUSY and PROFILE_OVERWRITTEN both set or
                                   both clear
3     ``bist +sram_fault_run``,    a STATUS read in the first cycle of the
      after p1                     TAP-started run after the faulty one shows the
                                   previous BIST_FAILED, and the next reads show
                                   the flags cleared while BIST_BUSY
4     ``bist``, after p3           MBIST captures whose status sample falls in the
                                   ``clk`` cycle between the change of DONE and
                                   that of BUSY: never both 0 at a run's end, DONE
                                   alone afterwards, and never both 1 at an AHB
                                   start with DONE set from the run before
6, 7  ``profile`` p4               every camera stops in row 8 of a frame, where
                                   profile rows 2 and 11, lane 0's ground table,
                                   lane 1's transition and jump costs, lane 2's
                                   ROWS_M1 (to 4, so the frame runs on through row
                                   255) and lane 3's ROWS_M1 (to 20) are written.
                                   The records must be the model's with each write
                                   applied from the next sample on
8     ``bist``, after p3           a TAP-started run placed so that a W1C of
                                   BIST_DONE is decoded in the cycle that ends at
                                   the run's last edge: BIST_DONE and BIST_BUSY
                                   read 0
9     ``backpressure`` p0          SETS read back to back while eight packets
                                   leave: each count lies between the packets sent
                                   before the read's address phase and those sent
                                   by its response
11    ``reset_tap``, after p0      a TAP start during a core reset: no run and no
                                   BIST_REFUSED afterwards, REFUSED in two MBIST
                                   captures, cleared by Test-Logic-Reset
12    ``reset_tap``, after p0      ``trst_n`` 12 to 27 ns after the edge that sends
                                   a TAP start, in 3 ns steps: a request judged
                                   before the reset runs on, one not judged is
                                   dropped and not carried out later, and both
                                   kinds must occur
====  ===========================  ===============================================

For p4 the cases may now list AHB writes for each mark event (``marks.hex``),
which the bench makes while every camera waits and the model applies from the
next sample. The model counts rows modulo 256, as the lane does. The generator
checks that the writes change every camera's records, and that writes made
before the frame would give other records for every camera but lane 1's,
whose costs act only in the forward pass. No other case file changed.

The main bench has the twelve runs that sign-off allows. Appended as a run of
its own, the phase made the ECO's description thirteen runs, and its design
check failed::

    fail bench/runs: 13 runs (at most 12)

The phase therefore runs at the start of ``+test=reset_ahb`` in the ECO's
bench, and the runs of ``design.json`` are unchanged.

Results
=======

The runs on release 1.0 used its RTL with ``eco/tb.patch`` applied to a copy
of ``tb/``, so they hold every phase below. The extra bench was run outside
sign-off on both RTLs.

============================================  =================  =================
Run or phase                                  Release 1.0        ECO 1 patched
============================================  =================  =================
``reset_short``, alone and in ``reset_ahb``   FAIL, trial 0      PASS
``bist`` with the phases after p3             PASS               PASS
``bist +sram_fault_run``                      PASS               PASS
``reset_tap`` with the phases after p0        PASS               PASS
``backpressure`` with the SETS reads          PASS               PASS
``profile`` with p4                           PASS               PASS
``random``, seeds 1 and 2                     PASS               PASS
``reset_ahb``, ``reset_core``, and the        PASS               PASS
other runs of design.json
============================================  =================  =================

The simulated time of the main bench went from 3,136 to 3,427 us, of which
126 us is ``bist``, 112 us ``profile`` p4 and 55 us ``reset_tap``. The
sign-off's bench took 28.4 s over the eleven runs, and 32.0 s over the ECO's
twelve, with two sign-off runs sharing the machine. The runs that changed are
listed below.

=====================  ==========  ==========
Run                    Before, us  After, us
=====================  ==========  ==========
``+test=bist``         431         557
``+test=profile``      320         432
``+test=reset_tap``    89          144
``+test=reset_short``  n/r         85
=====================  ==========  ==========

Checks seen to fail
===================

Every new check failed once on a mutated copy of the RTL or a wrong
expectation in a scratch copy of the bench, neither committed. The mutated
copy held each change behind a plusarg of its own.

=========================================  ===================================================
Check                                      Bad input and what it gave
=========================================  ===================================================
reset_short, first transfer and write      release 1.0 (above)
reset_short, HREADYOUT and HRESP during    bridge whose HRESP resets to 1: HREADYOUT 1 and
``hresetn``                                HRESP 1 with ``hresetn`` asserted
reset_short, register of the abandoned     register file whose first write after a fabric
read                                       reset keeps the address it held: that register
                                           reads the written 0x40
reset_short, both kinds of pulse           wrong expectation
2, one run and BIST_REFUSED                TAP request judged during an access: STATUS 130
3, STATUS wholly before or after           PROFILE_OVERWRITTEN set a cycle after the start:
                                           STATUS 3f
3, a run follows the read                  wrong expectation
3, fault run, BIST_FAILED in the first     wrong expectation
cycle
3, fault run, flags cleared                controller that never sends the clear: BIST_FAIL
                                           3fff while BIST_BUSY
4, capture at the end                      BUSY from the state decode and DONE set a cycle
                                           late: capture 00000
4, capture at the start                    BUSY from the state decode and DONE cleared a
                                           cycle late: capture 0c000
4, DONE alone after the end, BUSY          wrong expectations
without DONE after the start
8, W1C wins                                DONE set ahead of its clear: STATUS 150
9, SETS between the bounds                 SETS counted 32 cycles late: camera 2 reads 0,
                                           expected 1
9, a packet ends during a read             wrong expectation
11, REFUSED in the captures                REFUSED never set by the TAP: capture 00000
11, no run after the release               TAP request toggled during the core reset:
                                           STATUS 19f
11, cleared by Test-Logic-Reset            REFUSED kept through Test-Logic-Reset: 10000
12, no BIST_REFUSED                        core that ignores ``trst_n``
12, both kinds of outcome                  ``trst_n`` that stops a running BIST: 0 runs
                                           went on
12, run goes on, request not replayed      wrong expectations
p4 records                                 ROWS_M1 compared as at least: camera 2 record 0
                                           on bin 0 instead of 1; the writes left out
=========================================  ===================================================

The bench's own checks on its placed accesses (an ``hclk`` edge of the right
phase, a reference that follows one, a start edge for the TAP-placed run, and
OKAY for each placed access) failed in a scratch copy that expected ERROR and
allowed no start edge, and the first two also while the phases were written.

Commands
========

The ECO's and release 1.0's descriptions were run through copies of
``signoff/fse_top.toml`` in the build folder whose ``design`` points at
``build/eco/design.json`` and at a copy of release 1.0 with ``eco/tb.patch``
applied::

    signoff run signoff/fse_top.toml --only design,bench --out build/so_top_fn
    make eco-src
    signoff run build/cfg/eco_top.toml --only design,bench --out build/so_eco_bench
    signoff run build/cfg/rel_top.toml --only bench --out build/so_rel_bench

They gave ``PASS design 14 of 14``, ``PASS bench 16 of 16`` for the release
bench, ``PASS design 14 of 14``, ``PASS bench 17 of 17`` for the ECO, and
``FAIL bench 16 of 17`` on release 1.0, whose one failure is
``run/test=reset_short``. ``signoff run signoff/fse_top.toml --only
coverage,mutants --out build/so_top_cm`` on the release bench gave::

    PASS  coverage     3 of 3 items passed, 495 s
            note: lines: 98.9% by the design's own bench alone, which is what binds at a release
            note: branches: 98.7% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 1115 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

With the extra bench, lines were 99.4%, branches 99.2%, and 26 of 30 and 19 of
20 mutants were caught, all as in R21. The survivors are again 3, 19, 20, 21
and 91, so the new phases catch none of them, and the top's mutant bar at a
release stays unmet by the main bench alone. The extra bench (``+test=bist +sram_fault_run``
with ``tb/fse_sram_fault.sv``) and the scratch copies were built with the
simulator directly.

What was not run
================

- The lane's coverage and mutants were not repeated with the new phases.
  ``signoff run signoff/fse_lane.toml --only design,bench`` passed (15 of 15
  bench items). The release run R25 runs the gate-level checks with them.
- Collision 2 is observed only by its outcome, one run and BIST_REFUSED,
  which is the same whichever start is judged first, as the specification
  leaves the order free.
- Collision 3's previous fail flags are nonzero only in the extra bench, which
  a release does not count.
- Collisions 4 and 8 place one sample or one write exactly. The cycles next to
  them were not run, each needing a BIST run of 5,129 cycles, and the
  mutants above show that the placement hits the cycle meant.
- Collision 6 leaves out the row after the one in progress, whose outcome the
  specification gives as dependent on timing, and a write that lands after
  the next frame's ``tuser`` sample has reached the lane. Collision 7 leaves
  out GEOM, since the model cannot say when the lane takes a row's bin for
  the bin-to-row table against a BIN_SHIFT written in the same row.
- Collision 12's runs that went on were ended by a core reset 200 cycles
  after ``trst_n``, not run to their end.
- The ECO's runs above went through copies of the sign-off configuration
  in the build folder, made before ``signoff/fse_top_eco1.toml`` existed;
  that configuration's bench passed 17 of 17 items with the phase inside
  ``reset_ahb`` (R24).
