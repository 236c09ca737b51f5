Release 2.2
===========

Release 2.2 is commit ``b56f45d``: release 2.1's design and flow with ``re_tready`` cleared from
the reset stage ahead of the input's, laid out anew. It is not signed off: its standard-cell
power on the workload is 43.79 mW against the goal of 43.1 mW, which ``signoff/pending`` lists
(run ``signoff-09``). ``make release`` fails on any open item by design, so it was not run. In
its place ``make signoff``, the same targets and the whole sign-off run without the release
bars, ran on a clean clone of ``b56f45d`` with ``build/`` empty and ``HOME`` empty, with nothing
else on the machine.

Clean build
-----------

The flow rebuilt the layout of ``signoff-09`` byte for byte (DEF ``09ecd743``, GDS
``bc383682``), and the run ended as that one did, in 55 min 28 s from the empty build folder::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        6 of 7 items passed
            fail cell_power_mw: 43.793 (at most 43.1) [open: ...]
    PASS  faults       12 of 12 items passed
    PASS  record       17 of 17 items passed
    figures: ... cell_area_um2=12337 power_mw=243.73 period_ns=0.625 setup_slack_ns=0.012938
             hold_slack_ns=0.00709 ...
    SIGNOFF OPEN centaury_prs (not signed off): 29 passed; open: goals; not applicable: lock,
             antenna, rebuilt, levels
    IR_BOUND PASS

Every other group passed as in ``signoff-09``. ``record`` found all 17 figures of
``runs/signoff.csv`` again: setup +12.9 ps at SS, hold +7.1 ps at FF, 43.79 mW of standard-cell
power and 243.73 mW in all, 12,337 um2 of cells. Mutants: 29 of 30 caught (one proved
equivalent, one set aside by sign-off's rule) and 20 of 20 in control logic. The drop bound at
625 ps is 2.610% on VDD and 2.596% on VSS. Before the sign-off run, the make targets passed:
equivalence of the final netlist, the reports (latency, fanout, clock, Vt, floorplan, input
hold), the four-state reset check (4,001 edges) and the random-start reset on six seeds, and the
scan shift of all 16 chains (14,283 scan flops, the longest chain 896, 49,253 output bits
checked).

The clone lay outside the folder that holds the locked limits, so ``lock`` was not applicable
there. ``signoff run --only lock`` on a clone of ``b56f45d`` beside this checkout passed 3 of 3.

DRC windows
-----------

Sign-off's DRC deck runs on 60 of the die's 297 windows of 10 um a draw, and ``--seed`` draws
others. On this layout the default draw (in ``signoff-09``) and the 25 seeds that release 2.1's
probes picked (1, 2, 4, 6, 8, 13, 14, 17, 28, 29, 33, 39, 42, 47, 54, 60, 63, 65, 69, 70, 73,
74, 76, 78 and 79) were each run whole with ``--only drc`` and an ``--out`` of their own, three
side by side at 4 cores each, on the layout in ``build/flow/final`` of ``b56f45d`` (DEF
``09ecd743``). Every run passed, in 642 to 742 s each::

    PASS  drc          3 of 3 items passed

The draws depend on the layout as well as on the seed, so the same seeds reach other windows
than on 2.1's layout: seeds 76 and 13 with the default draw reach 144 windows here against 149
there. ``flow/drc_windows.py --union`` over the 26 folders gives 280 of the 297 windows reached,
and these 17 not reached::

    4/8, 8/0, 10/2, 10/3, 10/8, 12/2, 16/1, 23/5, 23/7, 23/8, 25/0, 25/1, 27/6, 27/7, 29/0,
    29/1, 29/2

Ten of them (10/8, 23/5, 23/8, 25/0, 25/1, 27/6, 27/7, 29/0, 29/1 and 29/2) were reached by
none of the 81 draws probed on 2.1's layout. No further seeds were probed on this layout, and
no whole-die DRC was run.

Hand-off views
--------------

``make views`` and ``make views_read`` on the same layout: run ``views-07``. The abstract is
2.1's through the last pin, the Liberty minimum period at SS is 616.9 ps, and a modem tree
balanced to the model's insertion and derated 5% early leaves the RE inputs 5.1 ps short of
hold at FF. The trial change went through the metal-only ECO stage on this layout in run
``eco-06``.

CI
--

``.ci/run`` ran on a clean clone of ``b56f45d`` with an empty ``HOME`` before this release was
written and passed in 21 min 22 s, rebuilding the same DEF and GDS: the model's self-checks,
sign-off's lock, design, bench, coverage and mutants, the flow to GDS, the floorplan check, the
flow gate, the early run on the placed DEF, equivalence, the reports, both reset simulations
and the scan shift of all 16 chains.

Not run
-------

- ``make release``, since the power goal is open.
- DRC on draws that reach the 17 windows above, and a whole-die DRC.
