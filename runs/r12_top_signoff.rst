.. ============================================================================
.. r12_top_signoff.rst : top sign-off on the rebuilt layouts
.. ============================================================================

=========================================
R12 Top sign-off on the rebuilt layouts
=========================================

Both levels were rebuilt at commit 1d3035f (band 150 um; RTL with the lane
units' assertions held off while the lane's reset input is low, and the TAP's
BIST busy bit taken from a flip-flop). ``signoff run signoff/fse_lane.toml
--record`` gave SIGNOFF PASS again, with the lane figures of R10 unchanged,
since the RTL change left the lane's netlist as it was. ``signoff run
signoff/fse_top.toml --record`` then ran whole on the top, about 18 minutes::

    PASS  crossings    10 of 10 items passed, 30 s
    PASS  slack        45 of 45 items passed, 136 s
    PASS  clocks       22 of 22 items passed, 169 s
    PASS  gatesim      24 of 24 items passed, 290 s
    PASS  ir           2 of 2 items passed, 470 s
            note: static, with ideal supplies: VDD at the 6 points of power.sources; VSS at the 6 points of power.sources
    FAIL  mutants      1 of 2 items passed, 829 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 1058 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL fse_top (not signed off): 29 passed; failed: mutants

.. image:: images/r12_top_place.png
   :width: 520

The main figures are listed below.

===============================  ===========================================
Figure                           Value
===============================  ===========================================
setup slack, slow corner         +0.793 ns (shift mode +1.839 ns)
hold slack, worst corner         +0.040 ns
core clock latency, skew (top)   2.398 ns, 0.284 ns
port skew                        0.179 ns
power (virus workload, typical)  110.26 mW, of it the lanes 4 x 25.87 mW
IR drop, worst rail              0.460% (5.51 mV), limit 1.3%
cells, all levels                73,670 (top 3,450, buffers aside)
lines, branches covered          98.9%, 98.7%
mutants caught                   83.3% (25 of 30), control 95%
bench goals                      drain 1,623 cycles, 1,998 per 1,000 samples
DRC, router markers              0, 0
===============================  ===========================================

The drops of the two levels add to 0.494% on VDD and 0.502% on VSS at the
measured power (``make ir-budget``), 0.62% and 0.63% at 1.25 times the
power-virus power, against 2%. The top's maps are below; the lanes are
macros there, drawing their own run's power at their pins.

.. image:: images/r12_ir_top_VDD.png
   :width: 360

.. image:: images/r12_ir_top_VSS.png
   :width: 360

Earlier whole runs of the top failed crossings (the crossings had no entries,
and the TAP's status synchronizer took BIST busy from the state decode) and
gatesim (the lanes' assertions fired at the first clock edge from random
states, before the lanes' synchronized reset had acted); both are fixed in this
run. The mutant survivors are a state unit's compare bit that only a window
candidate above 8,191 reaches, where the jump already wins; the BIST fail
flags' clear, which only a faulty macro shows; the lane's reset synchronizer
output losing its clear, which the clock running through every bench reset
hides; a column-minimum update in empty cycles, overwritten by the next valid
group; and the traceback SRAM enabled in a BIST quiet cycle, which BIST never
meets since it starts only with every lane idle.
