.. ============================================================================
.. r03_lane_floorplan.rst : lane placed with both banks facing one band
.. ============================================================================

================================================
R03 Lane placed with both banks facing one band
================================================

The lane was built by ``make clean-lane; make lane`` at commit 2d424fd (lane
RTL at commit 402c080, ``STATE_UNITS`` 4), eight threads, about 19 s from
synthesis to placement.

.. image:: images/r03_lane_place.png
   :width: 520

The run's figures are listed below.

========================================  ===============================
Figure                                    Value
========================================  ===============================
Cells (synthesis)                         18,457, of them 670 buffers
Flip-flops                                4,631
Standard-cell area (synthesis)            364,149 um2
Lane outline                              1510.56 x 1096.20 um
Utilization after placement and repair    53.2%
WNS, TNS at placement                     +0.99 ns, 0
WNS at a global-route probe               +0.99 ns, no overflow
Scan chains                               4, of 1,157 and 1,158 flip-flops
========================================  ===============================

The worst endpoints are listed below.

==========  ===========================================  ====================================================
Slack (ns)  Endpoint group                               What binds
==========  ===========================================  ====================================================
+0.99       cost bank read data registers                SRAM clock-to-output of 6.76 ns into the capture flop
+1.34       forward pass ``window_sum``                  16-bit select and compare chain, then the add
+1.52       forward pass ``candidate``                   window address decode, path-cost select, transition add
+1.87       ``scan_out``                                 60% output budget
==========  ===========================================  ====================================================

The early sign-off run on this placement (``signoff run signoff/fse_lane.toml
--early``) gave::

    PASS  constrained  19 of 19 items passed, 33 s
    PASS  sdc          20 of 20 items passed, 33 s
    PASS  exceptions   3 of 3 items passed, 33 s
    SIGNOFF PARTIAL fse_lane (not signed off): 4 passed; not applicable: placement

The floorplan check (``scripts/check_floorplan.py --level lane``) passed every
check on this placement, with 53.5% utilization over the core less the hole.

Not run: the clock tree and routing. The SRAM read path has about 1 ns of slack
and loses one for one if the tree clocks a bank after its capture flops.
