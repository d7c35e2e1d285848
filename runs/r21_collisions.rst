.. ============================================================================
.. r21_collisions.rst : bench phases for collisions at the ports
.. ============================================================================

===============================================================
R21 Collisions at the ports, and a BIST start beside a frame
===============================================================

The interface specification states an outcome wherever two requests meet on
one address or resource (sections 7 to 9). A reading of the RTL listed
fourteen of them with no bench run. This record covers the phases added for
them, and first a fault of the BIST controller that one of them exposes.

The fault and its fix
=====================

A TAP BIST request is judged in a cycle in which the register file is between
accesses, which can be the cycle right after a CTRL write that clears ENABLE.
In that cycle the controller sees ENABLE at 0, while each lane still sees 1
through its port register (``enable_q``) and its LANE_IDLE is a cycle old. A
lane with ROWS_M1 of 0 can open and close a one-sample frame (``tuser`` with
``tlast``) in exactly that cycle. Before the fix such a run was accepted, and
the lane then ran its forward pass and traceback over SRAMs that the BIST
owned and sent a packet of zero records while BIST_BUSY was set. R19 found
this with a probe outside the repository.

Commit f9bda48 changed ``rtl/fse_mbist.sv`` so that a run is accepted only once
ENABLE has been clear for two core cycles (``enable_clear_q``). An earlier
request is refused and sets BIST_REFUSED, as any refused start does.

The test
========

``+test=bist`` gained phase p3, driven only at the top's ports. Camera 0 alone
is enabled, every lane has ROWS_M1 of 0, and the camera's stream is twelve
pairs of a mark and a one-sample frame. At each mark the bench waits until the
lanes are idle and the result buffer is empty, enables camera 0, shifts START
into the MBIST register and stops the TAP in Update-DR. It then writes CTRL to
0 and places two events against a reference ``clk`` edge, the first after the
hclk edge on which the bridge takes the write data:

- the camera's sample is released 10 or 11 cycles before the reference,
- the ``tck`` rising edge that leaves Update-DR, and so sends the request, falls
  in mid-cycle 0, 1 or 2 cycles after the reference, by stretching one low
  phase of ``tck``.

The hclk edge is chosen among those that fall 1 to 5.1 ns after a ``clk`` edge,
since the two clocks drift by 1 ps every 25 ns, and the reference alternates
between both cycle parities, since a lane opens a frame only on alternate
cycles. The twelve trials take every combination. A scratch copy of the bench
with an internal probe, not committed, showed that the sweep moves the TAP
request from the write's decode cycle to two cycles after it, and the frame
start from the decode cycle to the cycle after it or, in three trials, past it,
so that the sample is discarded. Four of the trials put both events in the
cycle after the decode.

Each trial must end in one of the outcomes that the specification allows. A
start that shows BIST_BUSY is followed to its end, and no record may leave from
the Update-DR edge until then. A refused start is cleared. Camera 0 must send
whole packets, each of them the model's records of a one-sample frame with the
frame field continuing, so a trial gives one packet or none. The phase also
fails unless the trials sent at least one packet and started at least one run,
which shows that they reach both sides of the write.

``signoff run --only bench`` on a scratch copy of the project at commit
0ca0984, with the controller of commit 5d10250 (``git show
HEAD~1:rtl/fse_mbist.sv`` before this work), failed in the first trial that
lines both events up::

    FAIL  bench        0 of 1 items passed, 123 s
    BENCH FAIL record 00000000 (camera 0 column 0 bin 0 row 0 row_valid 0 frame 0) sent while BIST_BUSY reads 1 [test bist, 218931.7 ns, clk cycle 26269]
    BENCH FAIL camera 0 record 0 (set 0, position 0): expected 00000003 (camera 0 column 0 bin 0 row 0 row_valid 0 frame 3), seen 00000000 (camera 0 column 0 bin 0 row 0 row_valid 0 frame 0) [test bist, 218931.7 ns, clk cycle 26269]

On the fixed controller every trial ends as allowed::

    race trial 0: BIST refused, 1 packets so far [clk cycle 26366]
    ...
    race trial 10: BIST accepted, 8 packets so far [clk cycle 44075]
    race trial 11: BIST refused, 9 packets so far [clk cycle 45707]
    race: 12 trials, 9 frames sent, 11 starts refused, 1 accepted

The outcome on each controller is summarized below.

===========================  ==========================  ==========================
``+test=bist`` p3            Before the fix (5d10250)    After the fix (f9bda48)
===========================  ==========================  ==========================
first trial                  run accepted, lane 0 takes  refused, the frame's packet
                             the frame                   follows
records while BIST_BUSY      64 zero records             none
run verdict                  BENCH FAIL (6 failures)     BENCH PASS
===========================  ==========================  ==========================

The old controller was run only in the scratch copy, and nothing of it was
committed.

Collision phases
================

The phases below were added to the existing runs, since the main bench already
has the twelve runs that sign-off allows. The numbers are those of the list of
collisions that had no run.

====  ==========================  ===============================================
No.   Run and place               What it checks
====  ==========================  ===============================================
5     ``bist`` p3                 the order of a CTRL write of zero against a
                                  TAP request in flight, as above
1     ``bist``, after p0          a TAP start during an AHB-started run sets
                                  BIST_REFUSED, and BIST_BUSY stays set until
                                  the run ends clean
1     ``bist``, after p1          an AHB start during a TAP-started run sets
                                  BIST_REFUSED, and the run goes on
2     ``bist``, end of p3         AHB and TAP starts together while idle, the TAP
                                  request placed a cycle before the BIST_CTRL
                                  write's decode: one run with BIST_REFUSED set,
                                  no record during it, and DONE at its end
12    ``bist``, after p1          ``trst_n`` during a TAP-started run: the run
                                  goes on, IDCODE reads at once, and the run then
                                  ends with DONE, no FAIL and no REFUSED
12    ``reset_tap``, after p0     ``trst_n`` 3 ns after the ``tck`` edge that
                                  sends a start, with every lane idle and
                                  disabled: no run starts, none is replayed over
                                  the next 2,500 cycles, and MBIST captures clear
13    ``reset_ahb`` p0            ``hresetn`` in the data phase of a write to
                                  profile row 255: no response, and a read in the
                                  first ``hclk`` cycle after release returns the
                                  old word or the new one
10    ``reset_core`` p2           ``rst_n`` in the data phase of a write to
                                  profile row 255: ERROR, and after the reset the
                                  row holds the old word or the new one
10    ``reset_core`` p23          ``rst_n`` once 32 records of the first packet
                                  have left: ``res_tvalid`` low at once, no
                                  ``res_tlast`` for that packet, no record of it
                                  or of the other three sets afterwards, and SETS
                                  at 0
14    ``enable`` p2               every camera enabled 320 samples into a frame
                                  that started while it was disabled: the rest of
                                  that frame is discarded, and only the next
                                  frame gives records, which match the model
====  ==========================  ===============================================

Figures
=======

``signoff run signoff/fse_top.toml --only bench --out build/so_top_bench`` at
commit 358ff76 gave::

    PASS  bench        17 of 17 items passed, 167 s
    figures: bench_kilosample_cycles=1984 bench_drain_cycles=1623

with 28.3 s of simulation over the twelve runs against the 40 s allowed, from
26.5 s before (R19). The coverage and mutant runs went on beside it, so the
figure is somewhat high. The runs that changed are listed below.

=====================  ==========  ==========
Run                    Before, us  After, us
=====================  ==========  ==========
``+test=bist``         204         431
``+test=enable``       137         207
``+test=reset_core``   800         827
``+test=reset_tap``    65          89
=====================  ==========  ==========

``signoff run signoff/fse_lane.toml --only design,bench --out
build/so_lane_fn`` passed (15 of 15 bench items), and ``signoff run
signoff/fse_top.toml --only design,bench,coverage,mutants --out
build/so_top_fn`` gave::

    PASS  design       14 of 14 items passed, 3 s
    PASS  coverage     3 of 3 items passed, 493 s
            note: lines: 98.9% by the design's own bench alone, which is what binds at a release
            note: branches: 98.7% by the design's own bench alone, which is what binds at a release
    PASS  bench        17 of 17 items passed, 503 s
    PASS  mutants      2 of 2 items passed, 1296 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

The draw of the whole set and its verdicts are those of R19, summarized below.
The new phases catch no survivor. The only path to survivor 21 (the traceback
SRAM enabled next to a change of ``A_BIST_EN``) that R19 found was the fault
above, which the fix has closed.

=====================================  ==================  ==================
Figure (``build/so_top_fn``)           Before (R19)        After (358ff76)
=====================================  ==================  ==================
mutants caught, main bench alone       25 of 30 (83.3%)    25 of 30 (83.3%)
mutants caught, with the extra bench   26 of 30 (86.7%)    26 of 30 (86.7%)
control mutants caught                 19 of 20 (95%)      19 of 20 (95%)
line coverage, with the extra bench    n/r                 99.4%
branch coverage, with the extra bench  n/r                 99.2%
=====================================  ==================  ==================

The survivors are 3, 19, 20 and 21 in the whole draw, as in R19, and 91
(``bist_en_q`` of ``u_lane3`` never reset) among the control mutants. The
top's mutant bar at a release therefore stays unmet by the main bench alone.

What was not covered
====================

The following collisions of the list still have no run. Each needs either a
change to the model's frame accounting or a second swept race of its own,
which the time allowance did not leave room for.

- AHB and TAP starts racing each other (2) with the TAP request in the
  AHB write's decode cycle or after it. Only the case of a TAP request while
  the AHB start is pending was run, and the ports show the same outcome
  whichever side wins, so the order itself is not observed.
- A STATUS or BIST_FAIL read in the first core cycles after a TAP start (3),
  and a TAP Capture-DR at a run's start or end (4). Both need a read placed to
  the core cycle, as p3 places a write.
- A profile write while a frame is in flight (6), and lane register writes and
  ROWS_M1 below the row in progress (7). The model applies one set of
  registers and one profile to a whole phase.
- A W1C of BIST_DONE in the cycle a run ends (8), which needs a write decoded
  in one core cycle 5,129 cycles after the start.
- A SETS read against a packet's last transfer (9).
- A TAP request made during a core reset (11). The existing check covers only
  a request refused before a core reset, which must not be replayed after it.
- ``trst_n`` while a TAP request is in flight to the core was run only with
  the reset 3 ns after the edge, well before the core can judge the request.
  A reset after the judgement, which must leave the accepted run going, is
  covered only by the reset during a TAP-started run.

The interface specification does not yet say that a TAP request judged in the
first core cycle after a CTRL write of zero is refused. Its section 9.1 states
only the refusal after a write of a nonzero ENABLE. Phase p3 allows either
outcome there, so it does not depend on that sentence. The gate-level runs
were not repeated with the new phases.
