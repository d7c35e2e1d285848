.. ============================================================================
.. r19_mutants.rst : a third attempt at the top's surviving mutants
.. ============================================================================

=============================================
R19 A third attempt at the top's survivors
=============================================

At commit 1de7346, ``signoff run signoff/fse_top.toml --only mutants`` drew the
same 30 mutants as R12 and R14 and caught 26 of them, 25 by the main bench
alone (83.3% against the bar of 85%). A release run counts the main bench
alone, so the top would fail it there. The four survivors and their exact
changes, from the run's ``mutants.csv``, are listed below.

====  ==========================================================================
No.   Change
====  ==========================================================================
3     bit 13 of ``candidate[3*t+2]`` stuck at 0 in ``third < second``, in the
      minimum of a third of the window, ``u_lane1`` state unit 3
19    ``u_lane0.u_reset_sync.settled`` never reset
20    ``stage_valid[6]`` stuck at 1 as the condition of the column-minimum
      update (``column_min``, ``column_bin``), ``u_lane2``
21    ``!quiet`` stuck at 1 in ``macro_men`` of ``u_lane3``'s traceback SRAM
====  ==========================================================================

The attempt
===========

``+test=reset_core`` gained 19 phases. The main bench already has the twelve
runs that sign-off allows, so a new run was not possible and the phases went
into the run whose subject they share.

- p4 to p21 each stream a frame of two rows and then a second frame, and
  assert ``rst_n`` for 16 cycles at 300 + k cycles after the second frame's
  last sample, k = 0 to 17. The reset therefore falls in the forward pass at
  each of the 18 steps of the column period, in all four lanes at once. The
  next phase's frame is the check. Its registers give a free jump, and every
  sample is road on bins 0 to 5, so each column's record is that column's own
  minimum bin (MINBIN), which is what ``column_bin`` of survivor 20 feeds.
- p22 follows the last reset with a frame whose columns 0 to 7 hold a
  full-confidence sample on every bin at the dearest ground cost. Data costs
  reach 16,320 and path costs 16,521, past 2^14, in every lane. No earlier
  run of the bench took a path cost above 1,632.

The reasoning behind each target was as follows. After a reset in the forward
pass, the stage registers of the pass (``stage_group``, which have no reset)
hold whichever groups the reset found. Survivor 20 updates the column minimum
in every cycle of a running pass, so a stale group in stage 6 could have met
the column minimum at the start of the next pass. Survivor 19 lets lane 0
take one more clock edge before its reset acts, so a reset at each step of
the pass puts that edge on every kind of pass work, backpointer writes
included. Survivor 3 needs a window candidate of 8,192 or more next to a
smaller one that wins the window.

What the runs showed
====================

With the design unmutated every run passes. ``signoff run
signoff/fse_top.toml --only bench --out build/so_top_bench`` and the same for
the lane (``--out build/so_lane_bench``) gave::

    PASS  bench        17 of 17 items passed, 90 s
    figures: bench_kilosample_cycles=1984 bench_drain_cycles=1623

    PASS  bench        15 of 15 items passed, 82 s
            note: tested through a level above, as fse_tb.dut.u_lane0, fse_tb.dut.u_lane1, fse_tb.dut.u_lane2, fse_tb.dut.u_lane3

``+test=reset_core`` now simulates 800 us against 356 us before (7.4 s of
the bench's 26.5 s at RTL, against the 40 s allowed). Before the
generator was corrected, p4 expected a frame field of 0 after a phase that had
no reset, and the record check failed on every record of that frame::

    BENCH FAIL camera 0 record 0 (set 0, position 0): expected 00080000 (camera 0 column 0 bin 2 row 0 row_valid 0 frame 0), seen 00080001 (camera 0 column 0 bin 2 row 0 row_valid 0 frame 1)

The new phases were run against the four mutants in the sign-off command's
own mutated build, from all ones as its mutant runs start, before the whole
check. Each run ended with BENCH PASS, so none was caught. ``signoff run
signoff/fse_top.toml --only mutants --out build/so_top_mut`` at commit e43adff
then drew the same 30 and gave the same figures::

    PASS  mutants      2 of 2 items passed, 798 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 3 (all): rtl/fse_state_unit.sv:51: bit 13 of 'candidate[3*t+2]' stuck at 0 in 'third < second', ...
            note: survivor 19 (all): rtl/fse_reset_sync.sv:16: u_lane0.u_reset_sync.settled is never reset
            note: survivor 20 (all): rtl/fse_viterbi.sv:656: u_lane2.u_viterbi.stage_valid[6] stuck at 1 as the condition of 'if (stage_valid[6]) begin', ...
            note: survivor 21 (all): rtl/fse_sram_256x64.sv:53: '!quiet' stuck at 1, in the logic of u_lane3.u_traceback.u_backpointers.macro_men

with 26 of 30 caught (86.7%) with the extra bench and 19 of 20 (95%) in
control logic. The attempt failed: the four survivors stand.

Why the four stay out of reach
==============================

Survivor 3 changes a comparison only when the third candidate of a third is
8,192 or more while the second, its neighbour one bin nearer, wins the window.
A window wins only if it is at most m[c-1] + JUMP, and m[c-1] is at most 510,
because bin 0 has a data cost of at most 255 and an increment of at most 255.
Two neighbouring path costs differ by at most 765, since the data costs of
neighbouring bins differ by at most 510 and the increments lie in 0 to 255.
A candidate of 8,192 next to one of at most 765 is therefore impossible, and
where every candidate is that large the jump wins in both designs. The pads
beyond bins 0 and 63 (32,767 plus a transition) never reach the minimum either.
p22 takes the candidates through that range, and the mutant's run still
passes.

Survivor 19 delays lane 0's reset to the first ``clk`` edge after the top's
synchronized reset falls. The top's synchronizer always holds the lane's reset
input low for at least two edges, so the lane is reset in either design and
released at the same edge. The one extra edge changes only registers without a
reset and the contents of the lane's SRAMs. The sweep after every core reset
clears the cost image, and a pass writes all 256 backpointer words before the
traceback reads one, so neither is read before it is written again. The top's
registers that read the lane are in reset during that edge. No reset of the
three reaches the lane's synchronizer without passing the top's first.

Survivor 20 lets ``column_min`` and ``column_bin`` take a value in cycles
whose stage 6 holds no group. Valid groups reach stage 6 in unbroken runs of
16 that always start with group 0, both in a pass and after a reset, since
``stage_valid`` is reset while ``stage_group`` is not. Group 0 takes its own
minimum without reading ``column_min``, so whatever an empty cycle left there
is overwritten before a read. The mutant is equivalent on every reachable
path, which the command's proof did not settle within its minute.

Survivor 21 enables the traceback SRAM in the cycle before or after
``A_BIST_EN`` changes. The traceback SRAM is accessed only in the forward pass
and the traceback. A BIST run that starts, as the specification requires,
with every lane idle and every camera disabled meets none, and it ends with
every lane in its memory test. No access of a passing run falls in those
cycles. The one way found round that rule is below.

A weakness found on the way
===========================

Following survivor 21 found one way in which a lane works while BIST runs. A
TAP BIST request is judged in the first cycle in which the register file is
idle, which can be the cycle after a CTRL write that clears ENABLE. In that
cycle CTRL.ENABLE reads 0, while the lane's own copy (``enable_q``) still
reads 1 for one more cycle and LANE_IDLE is a cycle old. A lane with ROWS_M1
of 0 can take a one-sample frame (``tuser`` with ``tlast``) in exactly that
cycle, go straight to its forward pass and run it during the BIST, against the
rule that a run starts only with every lane idle (Interface Specification,
section 7).

A probe, outside the repository, confirmed it. It was a copy of the bench that
watched the design's internal signals only to time its port stimulus: it
measured when a CTRL write reaches the register file and when a waiting
sample is taken, stopped ``tck`` in Update-DR, and gave its next rising edge
so that the request reached the core in the write's decode cycle. It printed::

    probe: DECODE in cycle 7594, BIST accepted in cycle 7595, lane 0 took the frame start in cycle 7595
    probe: record 129 00000000 in cycle 8959, BIST busy 1
    probe: record 192 00000000 in cycle 9022, BIST busy 1
    probe: after the run STATUS 0000015f, BIST_FAIL 00000000, 192 records sent in all

Lane 0 ran its pass and traceback over SRAMs that the BIST owned, and a packet
of 64 records left on the result stream while BIST_BUSY was set. The eight
that the probe printed, the first four and the last four, were all zero.
This is the only path found to survivor 21, and on it the design already
breaks the rule, so no passing test can use it. It needs three events in one
core cycle. A fix would judge ENABLE and LANE_IDLE as the lanes see them, a
cycle later, or hold a TAP request for a cycle after any CTRL write. The RTL was
frozen when this run was made, and no test covered it then. The fault was
later mended in the RTL (commit f9bda48: a run is accepted only once ENABLE has
been clear for two core cycles), with a bench phase at the ports that fails on
the earlier RTL (run record R21).

The effect of the runs is summarized below.

=====================================  ==================  ==================
Figure                                 Before (R14)        After
=====================================  ==================  ==================
mutants caught, main bench alone       25 of 30 (83.3%)    25 of 30 (83.3%)
mutants caught, with the extra bench   26 of 30 (86.7%)    26 of 30 (86.7%)
control mutants caught                 19 of 20 (95%)      19 of 20 (95%)
``+test=reset_core`` simulated         356 us, 4 phases    800 us, 23 phases
core resets in a forward pass          1                   19
highest path cost in the bench         1,632               16,521
=====================================  ==================  ==================

The top's mutant bar at a release stays unmet by the main bench alone. Neither the gate-level runs nor
coverage were repeated with the longer ``+test=reset_core``.
