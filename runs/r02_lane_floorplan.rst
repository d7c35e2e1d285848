.. ============================================================================
.. r02_lane_floorplan.rst : first lane floorplan, SRAMs apart
.. ============================================================================

======================================
R02 First lane floorplan, SRAMs apart
======================================

The first floorplan followed the plan's arrangement: the cost banks back to
back along the west edge and the traceback SRAM facing the state units. It read
+0.89 ns at placement and -0.69 ns at global route.

The failing paths ran from the evaluator's summed field
(``u_sample_eval.s4_field``) to the write data of the bank it writes. The two
banks' pin rows lay about 500 um apart, so the read-modify-write logic sat
between them and each write net carried about 0.2 pF. Global-route parasitics
showed what placement's estimate hid.

The fix was to face both cost banks across one band of logic, which holds the
evaluator's read-modify-write and the forward pass's prefetch, and to put the
traceback SRAM back to back with bank 1, facing the port band along the south
edge. The state units now lie between the two cost banks rather than between
the banks and the traceback SRAM. R03 gives the result.

========================  ==========  ==========
Figure                    R02         R03
========================  ==========  ==========
WNS at placement (ns)     +0.89       +0.99
WNS at global route (ns)  -0.69       +0.99
========================  ==========  ==========
