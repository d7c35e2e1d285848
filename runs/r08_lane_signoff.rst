.. ============================================================================
.. r08_lane_signoff.rst : first whole sign-off run of the lane
.. ============================================================================

=========================================
R08 First whole sign-off run of the lane
=========================================

``signoff run signoff/fse_lane.toml`` ran whole on the routed lane of R06
(band 160 um), before the lane's supply feed points were in the configuration,
so its IR check fed each rail over all its TopMetal1 pin shapes. It took about
18 minutes. Every check passed but ``record``, which needs a first run with
``--record``::

    PASS  slack        39 of 39 items passed, 91 s
    PASS  gatesim      22 of 22 items passed, 585 s
    PASS  power        3 of 3 items passed, 706 s
    PASS  mutants      2 of 2 items passed, 871 s
    PASS  ir           2 of 2 items passed, 947 s
    PASS  lvs          11 of 11 items passed, 953 s
    PASS  drc          3 of 3 items passed, 1077 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL fse_lane (not signed off): 28 passed; failed: record

The main figures are listed below.

===============================  ==========================
Figure                           Value
===============================  ==========================
setup slack, slow corner         +0.746 ns
hold slack, fast corner          +0.058 ns
clock latency, skew              1.675 ns, 0.116 ns
power (virus workload)           25.86 mW, of it SRAMs 12.14
IR drop, fed over all pins       0.098% (1.18 mV)
utilization                      52.8%
lines, branches covered          97.8%, 96.9%
mutants caught                   86.7% (26 of 30), control 85%
DRC, router markers              0, 0
===============================  ==========================

The surviving mutants were ``pass_begin``'s read condition stuck at 1 in the
forward pass, the backpointer SRAM wrapper's late-check flag stuck at 0, and
the evaluator's ``s3_valid`` with its reset lost. The next run reads the lane's
supply feed points, where the top's TopMetal2 straps cross its TopMetal1 pins,
and records its figures.
