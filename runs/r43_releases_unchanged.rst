.. ============================================================================
.. r43_releases_unchanged.rst : releases 1.1 to 1.3 rebuilt with release 1.4
.. ============================================================================

==========================================================
R43 Releases 1.1 to 1.3 rebuilt with release 1.4's flow
==========================================================

Release 1.4 changed scripts and make files that earlier releases read: ECO
1's rule now names its three patches (Design Review, EC-1), the X check and
the power runs take the folder of their bench, the fill timing can report
named inputs apart, and the hand-off can add an ECO's files. With the
defaults that earlier releases use, each change does nothing, and the
rebuilt layouts show it.

The release run R42, from a fresh clone of commit c433ef2 with an empty
build folder, built release 1.1's lane and released top and release 1.3's
four levels from synthesis as its own steps. Release 1.1's changed top
(``make eco``) and release 1.2's lane and top (``make grade``) were then
built from synthesis in the same clone, in folders that the release run had
not made. Every final DEF is byte for byte that of its release's run::

    960666aa9f923148d425aeae9c309c5e  build/fse_lane/final.def          R29, R34, R39
    39ba0845649475a5997c67542fc75811  build/fse_top/final.def           R29, R34, R39
    c2d6f5ef90d8462bce4558ab3a631411  build/eco/final.def               R29, R34, R39
    e0c97d8303397344fbf29164550af375  build/fse_lane_133/final.def      R34, R39
    b63b1beeed3adfccbba1e4354bc117e2  build/fse_top_133/final.def       R34, R39
    79f5904dedf9a59bf222459f42ab12d0  build/fse_lane_spare/final.def    R36, R37, R38
    b7818f2a6e0dc7434fab5771fb3186b8  build/fse_top_spare/final.def     R36, R37, R38
    915cacb35a97aec307b68d8b84f9cc0f  build/fse_lane_spare_133/final.def  R36, R37, R38
    5bdec2f25d8869ce442bef5123ad1f95  build/fse_top_spare_133/final.def   R36, R37, R38

Releases 1.1 to 1.3 therefore keep their layouts and every figure of R29,
R34 and R38. Their sign-off runs were not repeated here: ``make signoff-1.3``
and ``make signoff-1.2`` run R38's and R34's steps again, and release 1.1's
whole run is R29's, at its own commit. CI still runs the lock, design and
bench checks of releases 1.1 to 1.3 (R44).
