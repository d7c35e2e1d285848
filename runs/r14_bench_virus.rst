.. ============================================================================
.. r14_bench_virus.rst : BIST over faulty SRAMs, the power virus's length and
..                       the lane's hold margin
.. ============================================================================

==========================================================================
R14 BIST over faulty SRAMs, the power virus's length and the lane's hold
==========================================================================

The layouts of R10 and R12 were rebuilt from a clean build folder at commit
4df091a and came out the same: ``signoff run signoff/fse_lane.toml`` gave the
lane figures of R10 again (setup +0.881 ns, hold +0.027 ns, 25.873 mW). Three
open items were then taken up on those layouts.

Top mutants
===========

``signoff run signoff/fse_top.toml --only mutants`` at commit 4df091a repeated
R12's draw and verdict, 25 of 30 caught against 26. Two of the five survivors
were taken up.

Survivor 13 holds the BIST controller's clear of the fail flags (``bist_clr``)
at 0. Over good SRAMs no flag is ever set, so its clear is never seen. The
bench's ``+test=bist`` gained one BIST by AHB over faulty SRAMs, asked for by
``+sram_fault_run``: a module bound into the kit's SRAM model
(``tb/fse_sram_fault.sv``) holds bit 0 of word 3 of every SRAM at 0 while the
bench sets ``sram_fault``. That run must end with BIST_FAILED and all 14
BIST_FAIL flags set, and the TAP-started run that follows over good SRAMs must
clear them. On the mutant, that second run ends with the flags still set::

    BENCH FAIL BIST by TAP: MBIST capture 0bfff at the end, expected DONE without REFUSED or FAIL
    BENCH FAIL BIST by TAP: BIST_FAIL: AHB read 0010 expected 00000000 (mask ffffffff), seen 00003fff

Survivor 19 takes the asynchronous clear off lane 0's reset synchronizer output.
``+test=reset_core`` gained a phase in which a core reset, held with ``clk``
running for longer than the forward pass and its traceback, cuts a completed
frame, after which no record of it may appear and the next frame must come out
whole. It passes on the design and also on the mutant: without its clear the
synchronizer output falls one ``clk`` edge after the reset, or at the first
edge once a stopped clock restarts, and in both cases the top's own
synchronized reset, which is the lane's reset input, holds every top register
that reads the lane in reset for longer. The phase stays in the bench as a
test of the specification's rule that a frame lost to a core reset gives no
records (Interface Specification, section 4.1).

``signoff run signoff/fse_top.toml --only bench,coverage,mutants`` at commit
2092069 then gave::

    PASS  bench        17 of 17 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 105 s
    FAIL  mutants      2 of 3 items passed, 462 s
            fail pending/all: nothing fails under the pending row fse_top:mutants:all: remove the row

with 26 of 30 caught (86.7%, bar 85%), 19 of 20 in control logic (95%), and
lines and branches covered at 99.4% and 99.2%. The row was removed.

The first whole run after that (R15's first attempt) failed the design check:
the main bench may not reach into the design, and the bind does. The bound
module moved to ``tb/fse_sram_fault.sv``, which only an extra bench of the top
compiles (``[[extra_bench]]`` in ``signoff/fse_top.toml``, running ``+test=bist
+sram_fault_run``); the main bench's ``+test=bist`` is as it was. At commit
f67e343, ``signoff run signoff/fse_top.toml --only
design,bench,coverage,mutants`` passed all four checks, with the same 26 of 30.
By the main bench alone the top catches 25 of 30 (83.3%), and that is what a
release (``--release``) judges, since extra benches do not count there. The four
survivors left are a state unit's compare bit that only a window candidate
above 8,191 reaches, where the jump already wins (survivor 3); the one above
(19); a column-minimum update in empty cycles that the next valid group
overwrites (20); and the traceback SRAM enabled in a BIST quiet cycle, which
BIST never meets since it starts only with every lane idle (21).

Power virus
===========

The power ratio's driver gained an optional traced window, so that a
workload's power could be split by phase. On the routed netlists, typical
corner, standard cells only (SRAMs left out), the six-frame virus and the
sustained workload drew:

=================================================  ==========
Window                                             mW
=================================================  ==========
virus, register and table setup (0 to 10.2 us)     29.45
virus, streaming (10.2 to 82.6 us)                 64.75
virus, last frame's pass and read-out (from 82.6)  64.28
sustained, streaming (7.1 to 82.2 us)              45.29
virus, whole run                                   60.13
sustained, whole run                               46.83
=================================================  ==========

The virus was not weak while it streamed (1.43 times the sustained
workload's streaming), but its setup took a tenth of its run at less than half
the power. Sixteen frames of the same data in place of six cut the setup to a
twentieth: the whole run then drew 63.49 mW, 1.356 times the sustained
workload's 46.83 mW, and the row came off ``signoff/pending``. The run takes
1.8 s at RTL. The final figure is in R15.

Lane hold
=========

The lane's worst hold in sign-off, +0.027 ns at the fast corner, ran from the
BIST address register into cost bank 1's ``A_BIST_ADDR``. The flow's hold
repair gave the SRAMs' ``A_CLK`` pins 0.1 ns of extra uncertainty but not their
``A_BIST_CLK`` pins, and repaired to a margin of 0.03 ns. Both clock pins now
take it, with a margin of 0.06 ns, since flat timing reads hold inside a
partition a few ps worse than alone. The flow's final report went from +0.05 ns
(the BIST pins worst) to +0.06 ns on every hold group; sign-off's figure is
in R15.

Extra DRC rules and density on the lane
=======================================

The kit's extra DRC rules and its density rules, which sign-off leaves out
(``[decks] extra_rules = false``, density off), ran once on the lane's GDS of
these layouts, through a copy of ``signoff/fse_lane.toml`` with both switched
on and ``--only drc`` (59 minutes, the extra rules on one core). The extra
rules gave no marker (``Number of DRC errors for maximum rule set: 0``). The
density rules failed, since neither level draws metal fill::

    FAIL  drc          3 of 16 items passed, 3559 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
            fail rule/M1Fil.h: 3 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'

and likewise for Metal2 to Metal5 and TopMetal1 and TopMetal2 (33 markers, all
minimum density). Fill is not drawn; this stays open (README, section 2).
