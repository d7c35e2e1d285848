.. ============================================================================
.. r16_global_route.rst : top global route without overflow
.. ============================================================================

=====================================
R16 Top global route without overflow
=====================================

R15's top ended its global route 2,155 tracks over the adjusted capacity
(1,729 after the repairs), and the detailed route closed anyway. R09 had put
this down to the grid's via stacks in the vertical channel. The congestion
map below (left, R15's settings) shows the overflow running the whole height
of the channel beside the south lanes, with a few spots in the band.

.. image:: images/r16_congestion_before.png
   :width: 360

.. image:: images/r16_congestion_after.png
   :width: 360

Red marks horizontal and blue vertical overflow; lanes and SRAMs are grey.
The pictures are drawn by ``scripts/congestion_map.py`` from the router's
congestion report and the global route's DEF.

Cause
=====

The report gave each channel gcell a vertical capacity of 18 tracks on
Metal2 and Metal4 together, where the channel's 15 tracks a layer at the
intended adjustment of 0.1 give 27. The stacks take only the two gcell
columns under them (15 tracks there). The channel's own adjustment of 0.1
was set as a region, and the router applies a region's adjustment to what
the layer's adjustment has left: the channel had the band's 0.5 on Metal2
and 0.15 on Metal4, and then lost another tenth. Trials on the placed
top showed that region adjustments cannot be used to raise a layer's
capacity at all in this router. A region given 0.0 over 800 x 140 um lost
2,059 tracks (one a gcell edge), and band strips given 0.22 on Metal3 cut
the horizontal capacity above the road-profile SRAM from 26 tracks to 2.

Fix
===

The region is gone, and each layer has one adjustment over the die. The
top's cells stand only in the band and as a few buffers in the channels,
so Metal2 and Metal3, where their pins are reached, keep nine tracks in
ten, and Metal4, Metal5 and TopMetal1, which hold no standard cell's pin,
keep all of them. The grid's stacks stay, since cells do stand in the
channels (the clock trunk's buffers and repeaters).

That left a few tracks over in the band's top rows above the road-profile
SRAM, where about 400 SRAM pins escape into 21 um of rows and the band's
east-west wires pass over the SRAM on Metal5, its only free horizontal
layer there. Two more changes followed from that map:

- The SRAMs' Metal5 straps now stand at a 40 um pitch in place of 20, still
  crossing each SRAM supply pin three times, so seven Metal5 tracks in
  eight over the SRAMs stay free.
- The global route stage ends with a fresh route of every net, since the
  incremental routes of 600 hold buffers and 554 lane diodes kept the
  earlier routes and left 58 tracks over. That route does not weight nets
  by slack: with over 1 ns of setup slack, the weighting bought nothing and
  drew critical nets into the band's top row (one track over in a trial).
  Slew and load are then repaired on the new routes, incrementally.

Results
=======

The top was rebuilt from its floorplan (``make top-final top-congestion``,
eight threads) and timed with ``signoff run signoff/fse_top.toml --only
placement,grid,routing,antenna,slack,electrical,clocks,power,ir``, which
passed on all nine groups. The router's report on the last full route::

    Metal2          280083         19003            6.78%             0 /  0 /  0
    Metal3          350888         39822           11.35%             0 /  0 /  0
    Metal4          373764         22590            6.04%             0 /  0 /  0
    Metal5          436637         48981           11.22%             0 /  0 /  0
    TopMetal1         167268          8454            5.05%             0 /  0 /  0
    Total          1608640        138850            8.63%             0 /  0 /  0

The incremental route after the last repair left no overflow (no GRT-0752
or GRT-9010 line follows it in the stage's log), and the congestion report
of that route is empty. The figures before and after are listed below.

=====================================  ==================  ==================
Figure                                 R15                 R16
=====================================  ==================  ==================
global route, first route              2,155 tracks        0
global route, after repairs            1,729 tracks        0
channel foot, Metal2 / Metal4 wires    43 / 70 of 93       55 / 70 of 93
router markers after detailed route    0                   0
setup slack, sign-off (slow)           +0.888 ns           +1.107 ns
hold slack, sign-off (fast)            +0.139 ns           +0.124 ns
IR drop, top (virus power)             0.457%              0.382%
virus power, top                       115.62 mW           115.67 mW
placed cells (with buffers)            6,748               6,736
=====================================  ==================  ==================

The lane's last global route ended with no overflow in R15 as here (its
``Final congestion report`` gives 0 on every layer, and no incremental route
in its repairs left any). Only the top changed. The lane, the drc, lvs and
function checks were not rerun in this record; the whole run that follows the
fill work covers them.
