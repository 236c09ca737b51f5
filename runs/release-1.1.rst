Release 1.1: the release run
============================

The release run is ``make release`` on commit ``5798790``, started in a clean clone with
``build/`` empty. Make rebuilt the layout from synthesis, ran the equivalence check, the
layout reports, the four-state and random-start reset checks and the scan shift simulation,
and then ``signoff run --release``. It took 45 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2056 s
    PASS  rtl          7 of 7 items passed, 2199 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       12 of 12 items passed, 45 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS centaury_prs: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The GDS and DEF that the flow rebuilt have the same SHA-256 sums as those of ``signoff-03``
(GDS ``bf8147c...``, DEF ``f776971...``), so the layout is the one recorded in
``runs/signoff.csv``, which the ``record`` check compared.

At a release the mutants are judged by the design's own bench alone, and the four planted
faults marked for a release are planted too. All twelve faults failed as planted, and the
same two mutants survive as in ``signoff-03`` (15 and 31). The goals of 1.1 held with the
figures of ``signoff-03``: standard-cell power 37.02 mW (at most 38.0), setup +17.3 ps (at
least +14), hold +9.5 ps (at least +6.5).

DRC windows
-----------

The kit's deck runs on 60 of the die's 297 windows of 10 um, drawn by sign-off. On the
release layout the ``drc`` group also ran with ``--seed`` 42, 41, 11 and 13, each in
a folder of its own, two at a time beside the other runs. All passed with no marker outside
the rules that stock blocks break too (42,132 to 43,685 such markers, not judged).
``flow/drc_windows.py`` places each window on the die's grid of 33 by 9 from the clip of
its routing layers. The five draws cover 192 distinct windows::

    default 60 0/2, 0/5, 0/8, 1/4, 1/5, 1/6, 1/7, 3/1, 4/1, 4/2, 5/3, 5/4, 5/5, 5/6, 5/7,
        7/2, 7/4, 9/4, 13/0, 13/3, 13/4, 13/5, 14/3, 14/5, 16/5, 17/5, 17/6, 18/0, 18/8, 19/0,
        19/2, 19/3, 19/4, 19/7, 20/4, 20/5, 20/6, 21/1, 21/3, 21/5, 21/6, 21/8, 22/2, 24/0, 24/2,
        24/3, 24/4, 24/5, 26/3, 27/0, 27/3, 28/3, 30/5, 30/8, 31/1, 31/2, 32/3, 32/5, 32/7, 32/8
    drc_s42/drc 60 0/1, 0/4, 0/5, 0/6, 0/7, 1/0, 1/4, 2/3, 2/5, 5/3, 5/4, 6/5, 7/4, 8/4,
        9/1, 11/4, 11/6, 13/2, 14/3, 14/4, 15/1, 15/2, 15/5, 15/6, 16/6, 17/2, 17/4, 18/3, 18/5,
        18/6, 18/7, 19/1, 19/3, 19/5, 20/1, 20/6, 21/0, 21/2, 21/3, 21/4, 21/5, 22/1, 23/4, 24/1,
        25/6, 25/7, 26/4, 26/5, 26/7, 27/0, 27/2, 27/8, 28/5, 29/5, 30/0, 30/7, 31/3, 31/5, 31/8,
        32/1
    drc_s41/drc 60 0/2, 0/4, 0/5, 1/5, 1/6, 2/6, 2/7, 4/4, 5/2, 5/5, 5/7, 6/2, 7/5, 8/3,
        9/3, 9/5, 11/0, 11/5, 13/4, 14/4, 14/5, 15/1, 15/2, 15/3, 15/5, 15/8, 16/2, 16/4, 17/3,
        17/7, 18/4, 19/0, 19/1, 19/4, 20/2, 20/3, 21/1, 21/6, 22/3, 22/5, 23/1, 23/3, 24/1, 24/6,
        25/5, 25/6, 25/8, 26/4, 26/5, 26/6, 28/0, 29/4, 29/6, 29/7, 30/7, 31/2, 31/4, 31/8, 32/0,
        32/4
    drc_s11/drc 60 0/1, 0/3, 1/2, 1/7, 1/8, 2/1, 4/5, 5/1, 5/4, 5/5, 5/7, 6/0, 6/4, 6/6,
        6/7, 7/4, 9/2, 10/5, 11/6, 12/4, 13/5, 13/6, 14/3, 15/3, 15/5, 16/3, 17/0, 17/6, 17/8,
        18/6, 20/0, 20/2, 20/8, 21/5, 21/8, 22/0, 22/1, 22/6, 23/0, 23/2, 23/3, 25/7, 26/7, 27/0,
        27/1, 27/2, 27/3, 27/4, 28/2, 29/6, 30/5, 30/6, 30/8, 31/1, 31/5, 31/6, 31/7, 32/1, 32/4,
        32/7
    drc_s13/drc 60 1/0, 1/2, 1/3, 1/4, 1/5, 1/7, 2/0, 2/4, 4/5, 5/4, 5/5, 8/1, 8/4, 9/5,
        9/6, 10/2, 11/2, 11/3, 11/6, 13/1, 13/4, 13/6, 13/7, 14/7, 15/0, 15/2, 15/3, 16/3, 16/5,
        16/6, 17/2, 18/0, 18/1, 18/4, 18/6, 18/7, 18/8, 19/3, 19/8, 21/1, 21/2, 21/4, 21/7, 22/2,
        22/7, 23/4, 24/3, 25/5, 25/6, 25/7, 26/3, 26/4, 26/8, 27/0, 27/3, 28/7, 31/7, 32/2, 32/5,
        32/8
    distinct windows: 192 of 297
    never drawn: 0/0, 1/1, 2/2, 2/8, 3/0, 3/2, 3/3, 3/4, 3/5, 3/6, 3/7, 3/8, 4/0, 4/3, 4/6,
        4/7, 4/8, 5/0, 5/8, 6/1, 6/3, 6/8, 7/0, 7/1, 7/3, 7/6, 7/7, 7/8, 8/0, 8/2, 8/5, 8/6, 8/7,
        8/8, 9/0, 9/7, 9/8, 10/0, 10/1, 10/3, 10/4, 10/6, 10/7, 10/8, 11/1, 11/7, 11/8, 12/0, 12/1,
        12/2, 12/3, 12/5, 12/6, 12/7, 12/8, 13/8, 14/0, 14/1, 14/2, 14/6, 14/8, 15/4, 15/7, 16/0,
        16/1, 16/7, 16/8, 17/1, 18/2, 19/6, 20/7, 22/4, 22/8, 23/5, 23/6, 23/7, 23/8, 24/7, 24/8,
        25/0, 25/1, 25/2, 25/3, 25/4, 26/0, 26/1, 26/2, 27/5, 27/6, 27/7, 28/1, 28/4, 28/6, 28/8,
        29/0, 29/1, 29/2, 29/3, 29/8, 30/1, 30/2, 30/3, 30/4, 31/0, 32/6

The seeds were chosen from the draws of 57 seeds, whose windows were read from the clips
that each run writes before its deck starts (on an earlier layout, since the draw does not
follow the layout: seeds 41 and 42 matched those reads in 56 and 57 of their 60 windows,
the rest falling on neighbours of the project's grid). Those 57 draws together reach
only 279 windows. The 18 windows that none of them drew lie mostly over SRAMs, which have no
layout, and sign-off draws such windows rarely. The goal of every window drawn once was
therefore not reached, and no whole-die DRC was run.

Not run at the release: a whole-die DRC, DRC and LVS with real SRAM layouts (the kit has
none), and the hand-off views in the modem's top level.
