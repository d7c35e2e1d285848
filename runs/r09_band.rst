.. ============================================================================
.. r09_band.rst : top band sized for the utilization target
.. ============================================================================

==============================================
R09 Top band sized for the utilization target
==============================================

R07 placed the top's band of 160 um at 47.4%. The band that the top's cells
and SRAMs need at 52% is 240,980 um2 / 0.52 / 3,071 um, about 151 um. The band
was set to 150 um, the lane's hole following it, and both levels were rebuilt
(``make lane-final``, then ``make top-final``) at commit a448147.

.. image:: images/r09_top_place.png
   :width: 520

At 150 um the first tries did not fit the result buffer's corner. The result
SRAM sat flush at the band's east end, so its 35 ``res_`` pins and their port
registers had to fit in the 21 um of rows above it. The floorplan stopped on
35 pins for 26 slots, and with the pins and the registers' region widened the
router left 46 markers over the SRAM's west end. The result SRAM now stops
130 um short of the east end, and the ``res_`` pins may use the band's whole
east edge, so the port registers stand beside their pins at full band height.
The first lane rebuild also stopped on 20 off-grid markers where the straps are
cut at the hole: the new hole centre was off the 5 nm grid. It is now snapped
to the grid.

The figures before and after are listed below (sign-off runs with ``--only
slack`` on the lane and ``--only slack,clocks`` on the top).

===================================  ====================  ====================
Figure                               Band 160 um (R07)     Band 150 um
===================================  ====================  ====================
top band use, placed / routed        47.4% / 49.8%         50.5% / 53.5%
top setup, flow / sign-off           +0.843 / +0.868 ns    +1.188 / +1.197 ns
top hold, fast flow / sign-off       +0.069 / +0.051 ns    +0.149 / +0.140 ns
top global-route overflow            751 tracks            1,325 tracks
top router markers                   0                     0
lane setup, flow / sign-off          +0.90 / +0.746 ns     +1.02 / +0.976 ns
lane hold, fast flow / sign-off      +0.07 / +0.058 ns     +0.04 / +0.043 ns
core clock insertion, skew (flat)    2.657 / 0.291 ns      2.225 / 0.293 ns
die                                  3191.04 x 2522.40     3191.04 x 2512.82
===================================  ====================  ====================

The overflow is all in the vertical channel, where the grid's via stacks down
to the channel's unused Metal1 rails take tracks; the detailed route is clean.
The die is 1.270:1, since the lane's outline was sized for the first band of
190 um. The floorplan check's SRAM clearance of 40 um came from the lane's
halos; the top's SRAMs keep 31.2 um of rows in front of their pins, which routes
clean, and the check now holds the top to 25 um.
