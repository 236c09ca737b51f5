Release 2.0
===========

``make release`` ran on a clean clone beside this checkout, with ``build/`` empty. It built
the layout from the RTL at 625 ps (the same DEF ``ec0b2038`` and GDS ``61ab621e`` as the
recorded run ``signoff-07``), made the frozen start and checked it against release 1.3's sum,
ran the project's own checks and then sign-off with the release bars.

The first run, on ``2f175f5``, took 43 min and failed only one planted fault: the patch of
``scan_shift_late_enable`` no longer applied, because its context line still held the scan
shift bench's 709 ps window. Every check but ``faults`` passed, ``record`` found all 17 main
figures within 2% of ``signoff-07``, and 14 of the 15 faults failed as planted::

    ERROR faults       14 of 15 items passed, 54 s
            error scan_shift_late_enable: patch exited with 1: 1 out of 1 hunk FAILED
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL centaury_prs (not signed off): 30 passed; failed: faults

The patch was made again for the 1.25 ns window (``1ca061c``), every patch of ``tests/cases``
was seen to apply, and the release ran again on ``1ca061c`` in 43 min::

    FAIL RE stream needs 160.4 ps of hold at the pin, over 148.6 ps
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  frozen       4 of 4 items passed, 106 s
    PASS  lvs          7 of 7 items passed, 215 s
    PASS  parasitics   3 of 3 items passed, 600 s
    PASS  electrical   13 of 13 items passed, 600 s
    PASS  slack        36 of 36 items passed, 602 s
    PASS  corners      11 of 11 items passed, 602 s
    PASS  crossings    2 of 2 items passed, 706 s
    PASS  routing      6 of 6 items passed, 828 s
    PASS  power        3 of 3 items passed, 977 s
    PASS  macros       19 of 19 items passed, 1143 s
    PASS  bench        15 of 15 items passed, 1151 s
    PASS  coverage     3 of 3 items passed, 1155 s
    PASS  ir           2 of 2 items passed, 1234 s
    PASS  exceptions   3 of 3 items passed, 1263 s
    PASS  constrained  19 of 19 items passed, 1264 s
    PASS  clocks       10 of 10 items passed, 1264 s
    PASS  sdc          20 of 20 items passed, 1264 s
    PASS  gatesim      24 of 24 items passed, 1486 s
    PASS  equiv        6 of 6 items passed, 1500 s
    PASS  drc          3 of 3 items passed, 1615 s
    PASS  mutants      2 of 2 items passed, 1750 s
    PASS  rtl          7 of 7 items passed, 1870 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       15 of 15 items passed, 51 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS centaury_prs: 31 passed; not applicable: antenna, rebuilt, levels

The drop bound on the release run's own report (``make ir_bound``, run by ``make release``)::

    largest fixed share 0.660 at u_back.u_accumulator.g_bank[0].u_sram.u_macro (20 macros), factor 1.0887
    ok   VDD: sign-off 2.389 %, bound at 625 ps 2.601 % (at most 3)
    ok   VSS: sign-off 2.365 %, bound at 625 ps 2.574 % (at most 3)
    IR_BOUND PASS

CI
--

``.ci/run`` ran on a clean clone of ``2f175f5`` with an empty ``HOME`` beside the first release
run and passed in 998 s (16 min 38 s), and again on ``1ca061c`` beside the second in 1,092 s
(18 min 12 s). It ran ``make ci``: the model and stage tests, ``signoff run
--only lock,design,bench,coverage,mutants`` (5 passed: bench 15 of 15, coverage 3 of 3,
mutants 2 of 2 in 217 s), the flow to the final layout (the same layout again), the frozen
start, the floorplan check, the results gate (functional setup +9.0 ps and hold +8.8 ps by the
flow's extraction, shift setup +5686.4 ps, one pending row), ``signoff run --early`` on the
placed DEF (placement, exceptions, constrained and sdc passed), equivalence (the RTL against
the netlist in 35 s, the 827 register copies in 4 s), the latency, fanout, clock, Vt, spares
and input hold reports (the last pending), the reset simulations with every clock gate checked,
and the scan shift simulation of 16 chains (54,026 output bits checked).

DRC
---

Sign-off's DRC deck runs on 60 windows of 10 um a draw, out of the die's 33 by 9. Release 2.0
is laid out anew, so every window counts. The windows of the default draw and of seeds 13 to
50 were first read from the clips that a run writes before its deck starts
(``flow/drc_windows.py``), to choose the seeds. The default draw (in ``signoff-07`` and in the release
run) and seeds 43, 41, 44, 14, 50 and 22, the greedy cover's first six, ran the ``drc`` group
on the layout of ``signoff-07``, the release's layout, each in a folder of its own::

    default   PASS  drc  3 of 3 items passed   41,276 stock-rule markers, not judged
    --seed 43 PASS  drc  3 of 3 items passed   41,405
    --seed 41 PASS  drc  3 of 3 items passed   42,326
    --seed 44 PASS  drc  3 of 3 items passed   41,987
    --seed 14 PASS  drc  3 of 3 items passed   42,109
    --seed 50 PASS  drc  3 of 3 items passed   40,166
    --seed 22 PASS  drc  3 of 3 items passed   41,623

Together they reach 217 of the 297 windows (``flow/drc_windows.py --union`` on the
seven folders; the probes, taken on earlier layouts of the same die, had promised 222, so a
draw moves a few windows with the layout after all). The 80 windows that no run reached::

    0/3, 0/7, 2/1, 3/0, 3/2, 3/3, 3/5, 3/6, 3/8, 4/8, 6/3, 6/5, 6/8, 7/0, 7/3, 8/0, 8/2, 8/5,
    8/6, 8/8, 9/0, 9/6, 9/8, 10/0, 10/1, 10/2, 10/3, 10/6, 10/7, 10/8, 11/3, 11/8, 12/0, 12/5,
    12/8, 13/6, 13/8, 14/0, 14/2, 14/7, 14/8, 15/2, 16/0, 16/7, 16/8, 17/0, 19/3, 21/4, 22/1,
    22/6, 22/8, 23/4, 23/5, 23/6, 23/7, 23/8, 24/8, 25/0, 25/1, 25/2, 25/3, 26/0, 26/7, 26/8,
    27/4, 27/6, 27/7, 27/8, 28/4, 28/6, 28/7, 28/8, 29/0, 29/1, 29/2, 29/3, 30/0, 30/2, 30/4,
    31/7

Of these, the probes found 28 that none of the 39 probed draws reaches, mostly over the SRAM
macros::

    3/0, 3/2, 3/3, 3/6, 8/0, 9/0, 10/2, 10/3, 10/8, 14/0, 16/0, 16/7, 16/8, 23/5, 23/6, 23/7,
    23/8, 25/0, 25/1, 25/2, 26/0, 27/6, 27/7, 28/8, 29/0, 29/1, 29/2, 30/0

No whole-die DRC was run.
