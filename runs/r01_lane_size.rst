.. ============================================================================
.. r01_lane_size.rst : lane size against STATE_UNITS
.. ============================================================================

===================================
R01 Lane size against STATE_UNITS
===================================

The lane was synthesized at the slow corner with registers kept, once for each
setting of ``STATE_UNITS``, to set the sizing parameter against the estimate of
about 16,000 cells a lane. The RTL was the lane of the first full integration
(lane front end at commit 402c080, forward pass at commit e6a0c3e).

The counts are listed below, buffers and SRAMs aside.

=============  =======  =======  ===============  ======================
STATE_UNITS    Cells    Flops    Column period    Drain estimate (cyc)
=============  =======  =======  ===============  ======================
2              15,961   4,030    34               about 2,400
3              17,666   4,369    24               about 1,770
4              17,574   4,631    18               1,623 measured (R05)
5              21,203   5,062    15               about 1,240
6              22,570   5,385    13               about 1,110
=============  =======  =======  ===============  ======================

The column periods are those of the forward pass's unit bench. Two units come
nearest the estimate, but a column of 34 cycles puts the drain far over the
1,700-cycle limit, and three units also miss it. ``STATE_UNITS`` therefore
stays at 4, where the lane is 17,574 cells, 10% over the estimate. The counts
at 3 and 4 units are close because the three-unit groups do not align with the
four-bin cost words and need a re-packing stage. The largest single item is the
forward pass's window multiplexer and its 36 window adders.

What was not run: settings 7 and 8 were not synthesized.
