.. ============================================================================
.. r07_top_route.rst : top from placement to GDS on the routed lane
.. ============================================================================

================================================
R07 Top from placement to GDS on the routed lane
================================================

The top was built through ``final.gds`` on the routed lane's views of R06, at
flow commit 487baf2, eight threads, about 60 s. The band setting was 160 um.

.. image:: images/r07_top_place.png
   :width: 520

The figures of each stage are listed below.

================  ========  =================  ==========  ===  ========
Stage             Setup ns  Hold ns slow/fast  Overflow    DRC  Band use
================  ========  =================  ==========  ===  ========
placement         +1.51     n/r                n/r         n/r  47.4%
global route      +0.84     +0.45 / +0.14      751 tracks  n/r  n/r
detailed route    n/r       n/r                n/r         0    n/r
final, extracted  +0.84     +0.31 / +0.07      n/r         0    49.8%
================  ========  =================  ==========  ===  ========

The first routed top (T2-1) failed sign-off hold by 0.063 ns at the fast corner.
The tree had clustered the camera 0 and 1 slices at the horizontal channel's
mouth with the band's west registers and sent the clock of the camera 2 and 3
port registers 2.5 mm round through the channel. Those registers now get their
own branch cell at the mouth, and hold is repaired on the global routes with a
0.2 ns margin. Partial sign-off under a scratch name then passed placement,
grid, macros, antenna, electrical, slack (setup +0.868 ns, hold +0.051 ns),
clocks, constrained, exceptions, sdc and routing.

Global-route overflow first reached 10,000 to 35,000 tracks, because repeaters
in the vertical channel pulled the north lanes' wires off TopMetal1. The
vertical channel is now hard-blocked except for the clock trunk's cells, the
road-profile SRAM sits 300 um short of the channel's foot, and the top's
TopMetal1 straps keep out of a 350 um corridor beside the channel. That left
751 tracks of overflow, all in the vertical channel, where the grid's via
stacks down to the unused Metal1 rails take tracks; the detailed route is
clean.

The core clock across both levels, at the slow corner, has an insertion delay
of 2.66 ns and a skew of 0.29 ns (limits 5.1 and 0.7 ns). Before balancing, the
lanes' registers were clocked 1.34 ns after the top's; three delay cells at the
root of the top's tree bring that within 0.03 ns.

The wires at each cut (design review finding DR-5) are listed below, as wires
against usable tracks.

================  =======  =======  =========
Cut               Metal2   Metal4   TopMetal1
================  =======  =======  =========
channel foot      39 / 93  69 / 93  2 / 31
over ``u_lane2``  n/a      n/a      29
over ``u_lane3``  n/a      n/a      30
================  =======  =======  =========

Open from this run: the band is 47.4% used at placement, under the 52% target
by more than the floorplan check's four points; the IR drop with the 350 um
corridor free of top straps has not been run; hold at the fast corner is thin.
