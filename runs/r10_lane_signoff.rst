.. ============================================================================
.. r10_lane_signoff.rst : lane signed off
.. ============================================================================

=======================
R10 Lane signed off
=======================

``signoff run signoff/fse_lane.toml --record`` ran whole on the lane of R09
(band 150 um, RTL at commit b8c6545 with the array reads kept in range), with
the lane's supply fed at its 191 VDD and 159 VSS crossing points. It took about
16 minutes and gave SIGNOFF PASS::

    PASS  gatesim      22 of 22 items passed, 717 s
    PASS  power        3 of 3 items passed, 743 s
    PASS  mutants      2 of 2 items passed, 848 s
    PASS  ir           2 of 2 items passed, 868 s
            note: static, with ideal supplies: VDD at the 191 points of power.sources; VSS at the 159 points of power.sources
    PASS  lvs          11 of 11 items passed, 920 s
    PASS  drc          3 of 3 items passed, ...
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    SIGNOFF PASS fse_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The main figures are listed below; ``runs/signoff.csv`` holds the recorded
ones.

================================  =======================================
Figure                            Value
================================  =======================================
setup slack, slow corner          +0.881 ns
hold slack, worst corner          +0.027 ns
clock latency, skew               1.534 ns, 0.141 ns
power (virus workload, typical)   25.87 mW, of it SRAMs 12.14, clock 4.32
IR drop, worst rail               0.064% (0.77 mV), limit 0.3%
utilization                       52.8%
cells (synthesis, buffers aside)  17,555
lines, branches covered           97.8%, 97.0%
mutants caught                    90% (27 of 30), control 85%
DRC, router markers               0, 0
================================  =======================================

The IR maps of both rails, drawn by ``make ir-maps`` from this run, are below
(dark blue no drop, red the rail's worst: VDD 0.410 mV, VSS 0.770 mV).

.. image:: images/r10_ir_lane_VDD.png
   :width: 360

.. image:: images/r10_ir_lane_VSS.png
   :width: 360

Hold at the worst corner is thin (+0.027 ns); its ends are the SRAMs' BIST
pins. The kit's extra DRC rules and the density rules were not run.
