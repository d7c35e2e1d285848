.. ============================================================================
.. r39_releases_unchanged.rst : releases 1.1 and 1.2 rebuilt with release 1.3
.. ============================================================================

=========================================================
R39 Releases 1.1 and 1.2 rebuilt with release 1.3's flow
=========================================================

Release 1.3 changed scripts that releases 1.1 and 1.2 run: the lane's and
the top's scan swap (a flip-flop already placed keeps its place), scan
stitch and clock tree (the spares are held and let go there), and the
Makefile's stamps of those stages. Where a layout holds no spare, each change
does nothing, and the rebuilt layouts show it.

Release 1.1's lane, released top and changed top were built from synthesis by
the release run R38, from a fresh clone of commit c8b2eae with an empty build
folder (``make lane-final``, ``top-final`` and ``eco`` as its steps). Release
1.2's lane and top were then built from synthesis in the same clone by ``make
grade``, in folders that the release run had not made. Every final DEF is
byte for byte R34's (they have no date line)::

    960666aa9f923148d425aeae9c309c5e  build/fse_lane/final.def          R29, R34: 960666aa9f923148d425aeae9c309c5e
    39ba0845649475a5997c67542fc75811  build/fse_top/final.def           R29, R34: 39ba0845649475a5997c67542fc75811
    c2d6f5ef90d8462bce4558ab3a631411  build/eco/final.def               R29, R34: c2d6f5ef90d8462bce4558ab3a631411
    e0c97d8303397344fbf29164550af375  build/fse_lane_133/final.def      R34: e0c97d8303397344fbf29164550af375
    b63b1beeed3adfccbba1e4354bc117e2  build/fse_top_133/final.def       R34: b63b1beeed3adfccbba1e4354bc117e2

Releases 1.1 and 1.2 therefore keep their layouts and every figure of R29
and R34. Their sign-off runs were not repeated here: the same layouts were
signed off in R34, and ``make signoff-1.2`` runs R34's steps again.
