Release 1.3
===========

``make release`` ran on a clean clone of ``25ac68e`` beside the lock, with ``build/`` empty,
and took 45 minutes. It rebuilt release 1.2's base with the 1.2 release's sums (GDS
``eccaca26c1e5...``, DEF ``0a4d5dedc041...``), carried the change onto its spares with the
same result as ``signoff-06`` (GDS ``b8096770a98f...``, DEF ``d50410e7d403...``), and ended in
SIGNOFF PASS with the release bars::

    PASS  frozen       17 of 17 items passed, 173 s
    PASS  slack        36 of 36 items passed, 695 s
    PASS  equiv        6 of 6 items passed, 1363 s
    PASS  drc          3 of 3 items passed, 1620 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       13 of 13 items passed, 97 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS centaury_prs: 31 passed; not applicable: antenna, rebuilt, levels

``frozen`` was judged against the base's DEF: 0 cells added, removed, resized or moved; ports,
pins, pin order, outline, base layers and clock tree as in 1.2; M5 to M9 and V4 to V9
unchanged; 128 nets rerouted. All 13 planted faults failed as planted, the 5 marked for a
release among them, and every recorded figure lay within 2% of ``runs/signoff.csv``. The
figures are those of ``signoff-06``: setup +14.9 ps at SS, hold +7.6 ps at FF, standard cells
36.09 mW, mutants 29 of 30 and 20 of 20, coverage 100% of lines and 99.4% of branches.

The first release run, on ``26429c0``, passed every check but ``faults``: the planted fault
``base_sum_wrong`` found its message in the clean run too, because ``make`` echoed the base
check's recipe, message and all. The check now runs silent (``f035930``); a planted copy of
the fault's patch still prints the message and fails, and a clean run does not.

DRC windows
-----------

The change touched 53 of the die's 297 windows of 10 um, those whose wires or vias differ
between the base's DEF and the final DEF (``flow/drc_windows.py --changed``). The windows of
seeds 1 to 30 were read from the clips that a run writes before its deck starts; the draws
depend on the seed alone (the default draw read the same windows on the layouts of
``signoff-05`` and ``signoff-06``). The default draw and seeds 2, 7, 11, 13, 22 and 25, the
fewest seeds that reach every changed window, ran the ``drc`` group on the layout of
``signoff-06``, each in a folder of its own. Every run passed with no marker outside the rules
that stock blocks break too::

    default   PASS  drc  3 of 3 items passed   42,611 stock-rule markers, not judged
    --seed 2  PASS  drc  3 of 3 items passed   43,830
    --seed 7  PASS  drc  3 of 3 items passed   42,292
    --seed 11 PASS  drc  3 of 3 items passed   42,735
    --seed 13 PASS  drc  3 of 3 items passed   44,407
    --seed 22 PASS  drc  3 of 3 items passed   42,613
    --seed 25 PASS  drc  3 of 3 items passed   41,476

Together they reach all 53 changed windows (``flow/drc_windows.py --changed`` with the seven
folders: "changed windows drawn: 53 of 53; not drawn: none"). No whole-die DRC was run.

CI
--

``.ci/run`` ran on a clean clone of ``25ac68e`` with an empty ``HOME`` and passed in 916 s
(15 min 16 s). It ran ``make ci``: the model and stage tests, ``signoff run --only
lock,design,bench,coverage,mutants`` (5 passed: bench 15 of 15, coverage 3 of 3, mutants 2 of 2,
239 s), the flow to the final layout, the floorplan check, the results gate (8 passed, 0
pending; functional setup +4.9 ps and hold +7.6 ps by the flow's extraction, shift setup
+5613.1 ps), ``signoff run --early`` on the placed DEF (placement, exceptions, constrained and
sdc passed), equivalence (the RTL against the netlist in 44 s, the register copies in 5 s), the
latency, fanout, clock, Vt and spares reports, the reset simulations, and the scan shift
simulation of 16 chains (14,118 flops, 54,154 output bits checked).
