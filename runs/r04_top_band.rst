.. ============================================================================
.. r04_top_band.rst : first top placement and the band height
.. ============================================================================

=============================================
R04 First top placement and the band height
=============================================

The top was synthesized with the lanes as black boxes and placed with the
four lanes as blocks, from an abstract of the lane's placed database of R03
(the lane's own views were not written yet). The band along the south edge
was 190 um tall, as first estimated.

.. image:: images/r04_top_place.png
   :width: 520

The run's figures are listed below.

===================================  ===================================================
Figure                               Value
===================================  ===================================================
Cells (synthesis)                    3,729, of them 1,067 flip-flops
Standard-cell area                   218,973 um2
Die                                  3180.48 x 2545.28 um (1.25:1)
WNS, TNS at placement                +2.04 ns, 0; shift mode clean
Global route                         0.1% of the die over capacity, worst cell 113%
Band utilization                     40.4% against the 52% target
===================================  ===================================================

The wires at each cut, counted from the global-route guides against the
usable tracks, are listed below. They are the first figures for design review
finding DR-5.

================================  ==========  ==========  ==========  ==========  ==========
Cut                               Metal2      Metal3      Metal4      Metal5      TopMetal1
================================  ==========  ==========  ==========  ==========  ==========
channel foot                      20 / 26     n/a         73 / 78     n/a         4 / 14
horizontal channel, west          n/a         36 / 59     n/a         42 / 101    n/a
over ``u_lane2``                  n/a         n/a         n/a         n/a         37 / 433
over ``u_lane3``                  n/a         n/a         n/a         n/a         38 / 441
================================  ==========  ==========  ==========  ==========  ==========

The top's logic is about a third of the first estimate of 12,000 cells, so the
band is under-filled. The band must still hold the 256x64 SRAM (118.78 um)
and its 40 um halo on the pin side, so it cannot go below about 160 um. The
band is therefore set to 160 um, where the same cells fill about 48%, inside
the check's 52 +/- 4 points. The die becomes about 1.26:1 and the lane's hole
moves up about 10 um. The TopMetal1 track counts above rest on the flow
platform's 2.28 um TopMetal1 pitch, while width plus spacing is 3.28 um, so they
overstate that layer's capacity by about 1.4 times.
