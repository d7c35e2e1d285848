.. ============================================================================
.. r20_views_extraction.rst : timing views from sign-off's extraction
.. ============================================================================

===========================================
R20 Timing views from sign-off's extraction
===========================================

R18 found the lane's timing views up to 133 ps away from flat timing on the
paths that cross the lane boundary. The views came from the layout tool's own
extraction in the view session, while flat timing reads sign-off's
parasitics. Three causes were found one after the other, each by comparing
the two sets of parasitics net by net and running ``make boundary-timing``
again on the rebuilt lane.

- The flow reads the platform's wire values before every timing step, and
  these set each cut layer's resistance to a tenth of what the technology LEF
  gives (2 against 20 ohms a Via1 cut, 0.22 against 2.2 a TopVia2 cut). The
  extraction takes a cut's resistance from the database, so every via was
  ten times too light, in the views, in the flow's own timing and in its
  repairs. The flow now puts the LEF's values back after the wire values, at
  both levels.
- Sign-off times the slow corner at the interconnect's maximum capacitance,
  1.12 times the extraction's, and the fast corner at its minimum, 0.88
  times. The views and the flow's final timing took the nominal values at
  every corner. Each corner's parasitics are now the extraction's SPEF with
  its capacitance unit scaled by the corner's factor.
- With both mended the largest difference was still 21 ps (slow setup, the
  views pessimistic): the layout tool's extraction gives about 3% more
  capacitance than OpenROAD's, which sign-off uses, over the lane's 22,553
  nets (median 1.031 times, 0.94 to 1.34). The views of both levels are now
  written from an extraction step in OpenROAD on the final DEF, with the
  same rules file; its SPEF equals sign-off's nominal SPEF net for net.

The differences, view less flat, in ps, at each step are listed below (the
largest of the ten worst paths of each kind).

===========  ======  ==============  ==============  ===================
Check        R18     Cut resistance  Corner scaling  OpenROAD extraction
===========  ======  ==============  ==============  ===================
setup, slow  +132.9  +78.6           -21.3           +1.1
hold, slow   -110.9  +34.8           -9.0            -1.1
setup, fast  -31.3   -49.2           -6.8            -0.2
hold, fast   +25.1   -23.3           -3.3            -0.7
===========  ======  ==============  ==============  ===================

The last column's run (commit d766748, both levels rebuilt, sign-off's
parasitics from ``signoff run ... --only parasitics`` at each level)::

    PASS view slow: 3 libraries of this corner alone, 1.08 V, 125 C
    PASS view typ: 3 libraries of this corner alone, 1.2 V, 25 C
    PASS view fast: 3 libraries of this corner alone, 1.32 V, -40 C
    PASS setup slow: 0 of 10 paths differ by more than 5 ps, largest +1.1 ps at u_lane0/cfg_wdata[1]
    PASS hold slow: 0 of 10 paths differ by more than 5 ps, largest -1.1 ps at u_lane2/prof_rdata[9]
    PASS setup fast: 0 of 10 paths differ by more than 5 ps, largest -0.2 ps at u_lane0/rec_valid
    PASS hold fast: 0 of 10 paths differ by more than 5 ps, largest -0.7 ps at u_lane2/prof_rdata[6]

With the vias at their real resistance, the lane's hold repair sees the
delays that sign-off sees. The lane's partial sign-off run on the rebuilt
layout (``--only placement,grid,routing,antenna,slack,electrical,clocks,power,ir``)
passed with setup +0.863 ns and hold +0.076 ns (R15: +0.901 and +0.047 ns),
27.09 mW and an IR drop of 0.075%. The top's flow now reads its worst setup
path at the slow corner as +0.28 ns (``res_tready`` into the result stream's
valid register, behind an input delay cell that hold repair placed); sign-off
figures for the top follow in the whole run.

The shift mode and the typical corner were not compared.
