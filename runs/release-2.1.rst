Release 2.1
===========

Release 2.1 is not signed off: its standard-cell power on the workload is 43.69 mW against the
goal of 43.1 mW, which ``signoff/pending`` lists after three attempts (run ``clock-02``).
``make release`` fails on any open item by design, so it was not run. In its place ``make
signoff``, the same targets and the whole sign-off run without the release bars, ran on a
clean clone of ``76ec0a4`` beside this checkout, with ``build/`` empty.

Clean build
-----------

The flow rebuilt the layout of ``signoff-08`` byte for byte (DEF ``d76ee22d``, GDS
``e91bd2e8``), and the run ended as that one did, in 45 min 23 s::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        6 of 7 items passed
    PASS  faults       10 of 10 items passed
    PASS  record       17 of 17 items passed
    figures: ... cell_area_um2=12079 power_mw=243.63 period_ns=0.625 setup_slack_ns=0.014372
             hold_slack_ns=0.009212 cell_power_mw=43.69
    SIGNOFF OPEN centaury_prs (not signed off): 29 passed; open: goals
    IR_BOUND PASS

``record`` found all 17 figures of ``runs/signoff.csv`` again. The drop bound at 625 ps is
2.600% on VDD and 2.566% on VSS.

DRC windows
-----------

Sign-off's DRC deck runs on 60 of the die's 297 windows of 10 um a draw. The default draw
and 80 seeds (1 to 80) were probed on this layout: together they reach 287 windows. A greedy
pick of 25 draws reaches all of those (the default draw and seeds 76, 13, 73, 78, 47, 63, 8,
29, 74, 17, 33, 70, 2, 6, 14, 28, 39, 60, 65, 79, 1, 4, 42, 54 and 69), and an exhaustive search
over the same probes finds 23 that do and no 22. At about 20 min a run, four were run whole in
the time left, each with its own ``--out``: the default draw (in ``signoff-08`` and again
alone) and seeds 76, 13 and 73, all PASS. Together they reach 179 of the 297 windows.
``flow/drc_windows.py --union`` over the four folders lists the 118 windows they did not
reach, which is 297 less 179::

    0/1, 0/4, 0/6, 1/8, 2/1, 2/3, 2/8, 3/0, 3/2, 3/3, 3/5, 3/6, 3/7, 3/8, 4/3, 4/6, 4/7, 4/8,
    5/8, 6/0, 6/3, 6/4, 6/8, 7/0, 7/3, 7/6, 7/7, 8/0, 8/2, 8/3, 8/5, 8/6, 8/7, 8/8, 9/0, 9/1,
    9/3, 9/7, 9/8, 10/0, 10/1, 10/3, 10/5, 10/6, 10/7, 10/8, 11/0, 11/1, 11/8, 12/0, 12/1, 12/5,
    12/6, 12/8, 13/8, 14/0, 14/1, 14/2, 14/6, 14/8, 15/1, 15/2, 15/4, 15/7, 16/0, 16/1, 16/7,
    16/8, 17/4, 17/8, 18/5, 19/5, 20/2, 20/8, 22/0, 22/4, 22/5, 22/8, 23/2, 23/5, 23/6, 23/7,
    23/8, 24/6, 24/7, 24/8, 25/0, 25/1, 25/2, 25/3, 25/8, 26/0, 26/1, 26/2, 26/5, 27/4, 27/5,
    27/6, 27/7, 27/8, 28/4, 28/5, 28/6, 28/8, 29/0, 29/1, 29/2, 29/3, 29/4, 29/8, 30/0, 30/2,
    30/3, 31/0, 31/1, 31/8, 32/0, 32/4

The same tool over the 81 probed draws (``--draws``) leaves 10 windows that no draw reached::

    10/8, 23/5, 23/8, 25/0, 25/1, 27/6, 27/7, 29/0, 29/1, 29/2

No whole-die DRC was run.

CI
--

``.ci/run`` ran on a clean clone of ``212317e`` with an empty ``HOME`` and passed in 20 min
41 s, beside the clean build above and two DRC runs, which shared the machine's cores with it:
the model's self-checks, sign-off's lock, design, bench (15 of 15), coverage and mutants (28
of 30, 20 of 20), the flow to GDS, the floorplan check (13 of 13), the flow gate, the early
run on the placed DEF, equivalence, the reports, both reset simulations and the scan shift of
all 16 chains.

Not run
-------

- ``make release``, since the power goal is open.
- DRC on the 21 picked seeds beyond the four run, and a whole-die DRC.
