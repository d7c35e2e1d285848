.. ============================================================================
.. r27_fill_timing.rst : fill-aware timing of the changed top and flat design
.. ============================================================================

=======================================================
R27 Timing of the changed top and flat design with fill
=======================================================

Metal fill is drawn in each level's GDS alone (R17), so the sign-off
command's extraction, the hand-off SPEF and ``make flat-timing`` all time
both levels without it. ``make fill-timing`` now times release 1.1 with its
fill. It ran first on the working build of the lane of R25 and the changed
top of ECO 1::

    make fill-timing TOP_BUILD=build/eco FLAT_BUILD=build/flatchecks_eco

at eight threads, with the scripts of commit 970984b, in 667 s (11 min 7 s
wall). It ran again, at commit 7da0a91, on the build of the release run R26
(the same layouts), with ``FLAT_BUILD=build/eco/flatchecks`` as ``make
signoff`` sets it, and printed the same figures, fill counts and
capacitances to the last digit; that run shared the machine with R26's
``bist-netlist`` and ``flat-timing`` steps. The figures below are those of
both runs.

Method
======

Each level is extracted twice by the flow's own method: the final DEF on the
level's abstracts in OpenROAD, the platform's extraction rules, one extraction
and each corner's SPEF scaled from it (1.12 times the capacitance at the slow
corner, 0.88 at the fast). The fill-free extraction reproduces the flow's own
``views/extracted.spef`` of both levels byte for byte, the date aside. The
second extraction reads the same DEF, adds the fill boxes as special wires of
VSS and extracts again, so the difference is the fill alone, taken as
grounded metal. Grounded fill is the worst case, since floating fill couples
less.

Fill is every shape on the filler datatype (22) of Metal1 to TopMetal2 in the
level's final GDS. The lane's 508,034 shapes are added whole. The top's GDS
holds its own fill and, through the lane cells, the lanes' fill, 2,520,202
shapes in all. A fill shape is added to the top only if it lies, in the plane,
within reach of one of the top's signal wires on any metal. The reach for a
pair of metals is the larger of ten tracks of the wider-pitched metal (the
extractor's lateral context, ``-cc_model`` 10) and the largest spacing in the
lower metal's coupling tables: 4.8 um among Metal1 to Metal5, 22.8 um with
TopMetal1 and 40 um with TopMetal2. The rule was checked against extraction with every shape added, at both
levels. On the lane, 3 of 22,553 nets differ, by 0.024 fF in all
(254.399 pF). On the top, 4 of 6,138 nets differ, by 0.21 fF in all
(180.466 pF), the most 0.13 fF on a net of 110 fF. An earlier reach of the
table spacing alone left 142 of the lane's nets up to 1.9 fF apart. The top's
extraction with every shape took about 9 minutes, the selection 206 s.

The counts below are those of the run.

==========  =========  =========  =========  ========
Layer       Top fill   Added      Left out   Lane
==========  =========  =========  =========  ========
Metal1      308,185    52,545     255,640    54,915
Metal2      511,025    80,676     430,349    103,153
Metal3      510,126    79,901     430,225    103,649
Metal4      510,472    81,540     428,932    102,651
Metal5      639,934    95,791     544,143    133,551
TopMetal1   16,744     795        15,949     4,186
TopMetal2   23,716     3,097      20,619     5,929
==========  =========  =========  =========  ========

Fill raises the extracted signal capacitance of the lane from 216.414 to
254.399 pF (+17.6%) and of the top from 161.247 to 180.466 pF (+11.9%).

The lane's timing views are written from each extraction, one corner a
session. The top is then timed on those views alone (view) and flat with the
four lanes linked from their netlist and SPEF (flat), in both modes that the
constraints define (``func`` and ``shift``), at the slow and fast corners,
with OCV as in ``make flat-timing``.

Results
=======

The worst slack without and with fill, in ns, is listed below.

======  =====  ======  =====  ========  ========  ========
Timing  Mode   Corner  Check  No fill   Fill      Diff ps
======  =====  ======  =====  ========  ========  ========
view    func   slow    setup  +1.2772   +0.9358   -341.4
view    func   slow    hold   +0.1614   +0.1865   +25.1
view    func   fast    setup  +2.2600   +2.2344   -25.6
view    func   fast    hold   +0.0387   +0.0476   +8.9
view    shift  slow    setup  +1.9433   +1.8980   -45.3
view    shift  slow    hold   +0.1614   +0.1865   +25.1
view    shift  fast    setup  +2.4220   +2.4077   -14.3
view    shift  fast    hold   +0.0388   +0.0476   +8.8
flat    func   slow    setup  +0.8628   +0.5912   -271.6
flat    func   slow    hold   +0.1614   +0.1865   +25.1
flat    func   fast    setup  +2.2600   +2.2344   -25.6
flat    func   fast    hold   +0.0387   +0.0476   +8.9
flat    shift  slow    setup  +1.9433   +1.8980   -45.3
flat    shift  slow    hold   +0.1614   +0.1865   +25.1
flat    shift  fast    setup  +2.4220   +2.4077   -14.3
flat    shift  fast    hold   +0.0388   +0.0476   +8.8
======  =====  ======  =====  ========  ========  ========

No slack falls below zero, and TNS is zero everywhere. The fill-free figures
equal those of sign-off (setup +1.277 ns, hold +0.039 ns at the top, R24) and
of ``make flat-timing`` (+0.8628 and +0.0387 ns).

Setup loses most inside the lanes' state units. The worst flat path with fill
runs from ``u_lane3/u_viterbi.issue_step[0]`` to
``u_lane3/u_viterbi.g_unit[0].u_state.candidate[0][14]`` (+0.5912 ns). On
the view, the worst is a top path into ``u_lane1``'s view (+0.9358 ns),
since the view's arcs carry the lane's own fill-aware delays. The lane alone
on its views constraints reads 0.86 ns of setup at the slow corner without
fill and 0.59 ns with it, far more than the 66 ps of R17, which timed an
earlier fill.

The worst hold path at the fast corner stays the top's
``u_ahb_regs.wdata[7]`` to ``u_road_profile.u_table.u_macro``, 9 ps better
with fill, since its data wire gains more delay than its clock. The lanes'
own hold paths lose: the lane alone goes from 0.08 to 0.05 ns at the fast
corner, and flat its worst, ``u_lane0/u_viterbi.ground_below[0]`` to
``u_lane0/u_cost_image.g_bank[1].u_bank.rdata[37]``, reads +0.0531 ns with
fill, against 0.0476 ns at the top's path.

Failure on a bad input
======================

A scratch top build whose ``final.gds`` was the merge before fill
(``merged.gds``) was first let through the fill step, because the lane cells
in that merge carry their own fill: 196,290 of the lanes' 2,032,136 shapes
were selected. That run was ended there. The selection now also requires fill
in the level's own top cell, and the same input stops the target::

    FAIL fill shapes: the top cell fse_top of build/bad_top/final.gds holds
    no metal fill of its own on datatype 22
    FAIL extraction: top fill shapes: exit status 1; see
    build/flatchecks_bad2/fill_timing/top/fill_shapes.log
    0 passed, 1 failed

Not run or open
===============

* The project defines no capture mode, only ``func`` and ``shift``, so no
  capture mode was timed.
* Floating fill was not timed. The grounded figures bound it.
* The typical corner was not timed.
* The lane's own fill on Metal1 to Metal5 is added to the top only within
  reach of the top's wires, and the top's fill is not added to the lane's
  extraction. The coupling between one level's fill and the other level's
  wires across the lane's edge is therefore counted at the top alone.
* The check of the reach against extraction with every shape was run by
  hand, outside the target.
* The sign-off command's own extraction was not repeated with fill, and the
  sign-off figures of R24, R25 and R26 stay fill-free.
