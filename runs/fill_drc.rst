Fill and its DRC
================

Every DRC marker of the whole sign-off run on ``routed_eco`` lay on the fill that ``scripts/fill.py`` adds to the
merged GDS. The routed database did not change for this work: each candidate below is ``7_eco_merged.gds`` with a
different fill, checked by ``signoff run --only drc`` with the main and extra rules and the density deck.

==================  ==========================================================================================
marker              cause
==================  ==========================================================================================
GFil.j (59,547)     GatPoly bars and Activ squares on grids of the same origin, so that a bar ended on the edge
                    of a square with no end cap
off-grid fill       Metal1 fill and the first small squares of Metal3 to Metal5 on free origins, which KLayout
                    centres in each piece of free space, off the 5 nm grid
M2Fil.b (1)         two small squares on grids of their own, 0.32 um apart
M2Fil.h, M3Fil.h    a piece of free space that took no 3.5 um square was dropped from the small squares' region
                    too, because the fill call returns only the rest of the pieces that it filled; the logic
                    below the banks and around the context SRAMs kept its Metal2 and Metal3 wires alone
==================  ==========================================================================================

The density fault showed in a map of Metal2 coverage in 100 um tiles. The banks themselves read 34 to 40%, while
tiles of placed logic south of them read 10 to 15%, with no fill at all in some. In one such tile (700 to 800 um,
600 to 700 um) the wires covered 8.8%, and 48.5% of the tile lay 0.42 um or more from any wire in pieces that hold
a 1 um square.

The kit's fill generator
------------------------

The kit's own filler script, with its Activ and GatPoly, Metal and TopMetal macros, was run from the PDK's path on
``7_eco_merged.gds``. It finished in 62 minutes at 20.8 GB, the Activ and GatPoly step taking 53 of them, and with
``no_activ`` its metal steps took 8.5 minutes. Its metal fill keeps 1 um squares 1.5 um apart, and on this die it left
many 800 um windows under the 25% minimum (window origin given, coverage from the same window sums as below)::

    Metal2  worst 16.90% at (1200, 400), 9 windows under 25%
    Metal3  worst 19.55% at (1200, 400), 6 windows
    Metal4  worst 16.80% at (1200, 400), 4 windows
    Metal5  worst 18.40% at (1200, 400), 9 windows

It was therefore not used, and the project's fill was mended at each cause instead.

Changes
-------

* Every fill shape comes from a grid with its origin at the die's origin, so every shape lies on the 5 nm grid.
* The GatPoly bars (5 x 1.4 um on a 10 x 2.5 um grid) are in phase with the Activ squares (3.4 um on 5 um). A bar
  that meets a square crosses it with 0.8 um of end cap on both sides, and every other row of bars runs between two
  rows of squares.
* The small metal squares keep 0.45 um from wires and from the large squares, and pieces that took no large square
  are kept for them. A second grid of small squares, moved by half a step, fills what the first left.

Window coverage
---------------

Coverage of the 800 um windows that failed, measured on the GDS with 100 um tiles summed into windows at sign-off's
400 um step (die origin at the lower left). The before column is sign-off's own density report on the fill of
``52d2729``.

==========  ============  ==========  ==========
layer       window        before      after
==========  ============  ==========  ==========
Metal2      (400, 400)    24.27%      above 28%
Metal2      (400, 800)    24.84%      above 28%
Metal2      (400, 1200)   22.99%      above 28%
Metal2      (800, 400)    19.46%      26.29%
Metal2      (1200, 400)   19.38%      26.14%
Metal3      (800, 400)    24.05%      27.53%
Metal3      (1200, 400)   23.30%      27.13%
==========  ============  ==========  ==========

Over the whole die the fill gives Activ 36.9%, GatPoly 16.4%, Metal1 40.0%, Metal2 40.5%, Metal3 49.2%, Metal4 50.9%
and Metal5 51.3%. Metal1 lost 4% against the free origin, and stays above its 35% global minimum. The fill takes
28 minutes, 15 of them for the small Metal2 squares.

Sign-off's DRC
--------------

``signoff run --only drc`` on this fill (``build/drc_fill3``, 113 minutes on a loaded machine) marked nothing in the
main rules, the six groups of extra rules or the density deck. Its one failed item was the ``kourou_udc:drc`` row in
``signoff/pending``, which it asks to remove once nothing fails under it, and the row was removed::

    FAIL  drc          3 of 4 items passed, 6766 s
            fail pending/*: nothing fails under the pending row kourou_udc:drc: remove the row
            note: not counted: 1026 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2,
            Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The density deck read the die's global figures as Activ 36.89%, GatPoly 16.41%, Metal1 40.01%, Metal2 40.53%,
Metal3 49.20%, Metal4 50.91%, Metal5 51.32%, TopMetal1 36.89% and TopMetal2 31.42%, each inside its bounds. The
Pad.fR markers are the kit's bond pad against its own I/O cell, which the sign-off command notes and does not count.
