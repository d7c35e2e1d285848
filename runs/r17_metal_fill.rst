.. ============================================================================
.. r17_metal_fill.rst : metal fill at the lane and the top
.. ============================================================================

=======================================
R17 Metal fill at the lane and the top
=======================================

Neither level drew metal fill, so the kit's density rules failed on the lane
(33 minimum-density markers in R14). Fill is now drawn into each level's
merged GDS alone, in its top cell, on the filler datatype (22), by a tiled
fill in KLayout that reads the kit's DRC rule values at run time. The merged
GDS without fill is ``merged.gds``, and the filled one keeps the name
``final.gds``. The databases hold no fill, so the sign-off extraction does
not see it.

Cause and fix
=============

The lane fills every ruled layer: Activ outside every cell outline, Metal1
to Metal5 a fill space clear of all drawn metal and of the SRAMs on the
layers they use, and nothing below TopMetal2 in the hole and its halo. The
lane alone has only its TopMetal1 straps (9.3%) and no TopMetal2, so it also
fills both top metals, but only inside zones that stay clear of where the
top puts metal over it. The zones on TopMetal1 lie in the gaps between the
lane's straps, a strap space (4 um) clear of the top's strap in the middle
of each gap (12 um wide in the two gaps each side of the hole and their
mirror images), and none lie in the 350 um signal corridor. The zones on
TopMetal2 lie between the top's TopMetal2 pairs, whose heights follow from
the top's grid settings.

The TopMetal1 zones are routing obstructions in the lane's database and
abstract. Three findings shaped them:

* With TopMetal2 zones as obstructions too, the top's grid put no via on any
  lane pin (``PDN-0232``, ``PDN-0233``). Half of the zones passed, all of
  them failed, so the TopMetal2 zones are in the lane's fill plan only. The
  top has no TopMetal2 but its grid.
* TopMetal1 zones one or two routing spaces (1.64 or 3.28 um) from the top's
  straps made the grid drop those straps over the lanes. At the strap space
  of 4 um the top's TopMetal1 and TopMetal2 special wires are the same as in
  R15, shape for shape.
* A first fill overlapped narrow wires: the free area grown by half a tile
  space closed gaps across them. The extractor found it (``RCX-0577``, 12,858
  faults with the fill added as a net). Only tiles inside the free area are
  now kept, and each tile is checked against the drawn shapes.

The top checks, in a fill stage of its own, that no special or signal wire
on TopMetal1 or TopMetal2 comes within a routing space of a lane's zone or
hole, and fills its own area below TopMetal1 outside the lanes and the
keep-out. Its top metals need no fill. The check stopped on an added
TopMetal1 wire over ``u_lane2``::

    special wire VDD on TopMetal1 at (220.000 600.000) (226.000 700.000) within
    a routing space of u_lane2's zone (217.780 210.480) (233.280 1306.680)

and passes on the rebuilt top::

    fill zones: 115 special and 1548 signal shapes on TopMetal1 and TopMetal2
    clear of 300 lane zones and holes

Since the lane's abstract changed, the top was rebuilt from its floorplan.
Its router now keeps its TopMetal1 signal wires out of the zones (610 wire
shapes, 676 in R15), and the flow's extracted slack at the slow corner is
+1.326 ns setup, at the fast corner +0.155 ns hold.

Densities
=========

Global densities before and after fill, as the fill script measures them
(drawn and fill shapes over the outline, as the kit's deck counts them) are
listed below. The top's figures before fill are of its merged GDS with every
fill shape taken out. The minimum is 35% for Activ and Metal1 to Metal5, 25%
for TopMetal1 and TopMetal2 and 15% for GatPoly, which needs no fill.

==========  ===========  ===========  ===========  ===========
Layer       Lane before  Lane after   Top before   Top after
==========  ===========  ===========  ===========  ===========
Activ       30.04%       35.16%       27.18%       36.65%
GatPoly     21.04%       21.04%       19.27%       19.27%
Metal1      25.01%       47.86%       22.63%       50.26%
Metal2      13.93%       39.90%       12.48%       43.66%
Metal3      16.06%       40.52%       14.61%       43.96%
Metal4      16.01%       46.93%       14.52%       49.77%
Metal5      12.46%       53.91%       11.59%       54.93%
TopMetal1   9.26%        31.07%       22.14%       40.16%
TopMetal2   0.00%        31.60%       37.36%       63.46%
==========  ===========  ===========  ===========  ===========

The lane's Activ is 35.16%, just over the minimum. Its rows are filled
end to end with the kit's fill cells, which carry Activ, so the only room
for Activ fill is the SRAMs' halos and a strip above the hole. The lane's
Metal2 and Metal3 reached 35% only with every metal tile at the fill's
minimum space (0.42 um); with the kit's tile space of 1.2 um they stayed at
30.5% and 32.6%.

Fill and timing
===============

The lane was timed once in the flow with its fill added to the database as
a grounded net and extracted with the flow's rules. Grounded fill is the
worst case, since floating fill couples less::

    FIG nofill setup slow 0.9589 hold fast 0.0621 hold slow 0.2185 tns 0.0000
    FIG fill setup slow 0.8933 hold fast 0.0470 hold slow 0.1872 tns 0.0000

Setup loses 66 ps and hold at the fast corner 15 ps. The sign-off hold of
+0.047 ns (R15) would keep about +0.03 ns.

Sign-off
========

``signoff run signoff/fse_lane.toml --only drc,lvs --out build/so_lane_drc``
with ``[decks] density = true`` passed on the filled lane, the density rules
and their 800 um windows included::

    PASS  drc          3 of 3 items passed, 752 s
    PASS  lvs          11 of 11 items passed, 836 s

The kit's density deck in that run gave the lane's figures of the table to
the hundredth (``Metal2 Density % = 39.90%  [Min = 35.00%,  Max = 60.00%]``).

Not run or open
===============

* The top's ``--only drc,lvs,routing`` had not ended when this record was
  written.
* ``--only power,ir`` has not run at either level. The top's grid is the
  same as in R15, shape for shape, and the lane's layout is unchanged but for
  the obstructions.
* The top was not timed with fill.
