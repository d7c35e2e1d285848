.. ============================================================================
.. r30_antenna_strict.rst : antenna rules with no credit for a diode above
.. ============================================================================

=====================================================
R30 Antennas with no credit for a diode joined above
=====================================================

The kit's antenna deck gives a net its diode's credit when a diode is anywhere on the net, so a gate that reaches
its diode only through a higher metal passes although the lower metals
charge it before that metal is drawn. The top's flow puts a diode beside
every lane input that a top wire drives and beside every gate that a lane
output drives, since the lane's abstract has no antenna areas, and the
layout tool's own check and the sign-off command's antenna check, which
judge the nets of the layout database, passed at both levels. Neither shows
a net in the GDS whose diode is joined above.

``make antenna-strict`` (commits d567aba and c720506) writes a stricter deck at run time
from the kit's own, with the diode's presence flag held at 0 and each
layer's ratio set to 0 only where a diode of more than 0.16 um2 is joined on
the layers counted so far. Each of its four edits must match the kit's deck
once, or the check fails. It runs the deck first on two control layouts
that it draws. A gate under a 100 x 100 um Metal1 plate with no diode must
give a marker of rule Ant.b on Metal1. A gate under a 30 x 30 um plate (a
ratio of about 6,900, under the rule's 20,000 with a diode) whose 1 x 1 um
diode is joined to the plate only through Metal2 must give one too, and the
kit's deck, run unchanged where it lies, must give none. Then it runs on the
lane's GDS and
on the changed top's GDS, which holds the four lanes whole, both with their
metal fill, at two threads each. Any marker fails. It is not a step of
``make signoff``.

Runs
====

On R29's layouts (``/work``'s clean checkout of commit 3170ee6, whose DEFs
are identical to R26's), from commit c720506::

    PASS control: 7 markers on a gate with no diode (1 of Ant.b_Metal1), as it must
    PASS control: a gate whose diode is joined through Metal2 gives 1 Ant.b_Metal1 marker here and none in the kit's deck
    PASS lane: 0 markers in 31 rules, build/fse_lane/final.gds (fse_lane), 556 s
    PASS top: 0 markers in 31 rules, build/eco/final.gds (fse_top), 786 s

The whole took 13 min 20 s of wall time, beside R29's own checks. Commit
d567aba, with the first control alone, gave the same on the same GDS (lane
527 s, top 781 s), and the same deck, written by hand with the same edits
before the script existed, gave 0 markers on R26's GDS of both levels.

The check was seen to fail on a bad input: given the control layout as a
level of its own, it printed::

    FAIL bad: 7 markers (Ant.b_Metal1 1, Ant.b_Metal2 1, Ant.b_Metal3 1, Ant.b_Metal4 1, Ant.b_Metal5 1, Ant.b_TopMetal1 1, Ant.b_TopMetal2 1) ...

and exited with status 1. The control's Metal1 ratio read 75,008 against
the rule's 200.

What it does not show
=====================

The second control has a diode joined to the plate only through Metal2, so
the deck was seen to withhold that diode's credit where the kit's deck gives
it. The check does not compare its figures with the kit's deck run unchanged
on the levels' GDS; the sign-off command's ``drc`` check runs that deck and
passed at both levels in R29.

Withdrawn
=========

The check was withdrawn after this run, with ``scripts/antenna_strict.py``
and its make target, because it was a variant of a check that the sign-off
command makes, and antenna rules are judged by that command alone.
