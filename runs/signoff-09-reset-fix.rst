Sign-off 9: the layout with the reset fix
=========================================

The whole sign-off run with ``--record`` on ``8b2675b`` (``signoff run
signoff/centaury_prs.toml --record -j 4``), on the layout that ``make final`` builds once the
input's ready register is cleared one edge ahead of the reset (``cefdc44``, run ``reset-01``,
DEF ``09ecd743``). ``make reports``, ``reset_x``, ``reset_random`` and ``scan_shift`` had passed
on the same layout in ``.ci/run`` on a clean clone of ``20e1790``::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        6 of 7 items passed
            fail cell_power_mw: 43.793 (at most 43.1) [open: ...]
    PASS  faults       12 of 12 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN centaury_prs (not signed off): 29 passed; open: goals

A run without ``--record`` just before it gave the same figures and failed ``record`` on the
cell area alone (12,337 against 12,079 um2 recorded from ``signoff-08``, more than 2%), which
this run renewed. The synthesized netlist differs from 2.1's by the one new load of the reset
stage, but placement, the tree and the repairs come out differently: 79,325 placed logic cells
against 76,951, and SLVT 18.8% against 15.5% by the flow's Vt report. The power goal stays open,
with the tree 0.56 mW lower and the logic 1.06 mW higher than on 2.1's layout. The worst setup
path is a product register of the column 2 twiddle, and the worst hold path a commutator SRAM's
write data. The drop bound at 625 ps (``make ir_bound`` on this run's folder) is 2.610% on VDD
and 2.596% on VSS.

=====================================  ===============  ===============
Figure                                 ``signoff-08``   ``signoff-09``
=====================================  ===============  ===============
Setup, SS                              +14.4 ps         +12.9 ps
Hold, FF                               +9.2 ps          +7.1 ps
Scan shift setup, hold                 +5.73 ns, 9.2    +5.72 ns, 7.1
Standard-cell power                    43.69 mW         43.79 mW
of these clock tree                    9.02 mW          8.46 mW
of these registers, logic              20.49, 14.18 mW  20.09, 15.24 mW
Port skew at SS                        8.5 ps           10.3 ps
Drop, VDD and VSS                      2.39%, 2.36%     2.40%, 2.38%
Cell area                              12,079 um2       12,337 um2
Netlist cells, buffers and ties aside  66,805           66,187
Mutants                                28 of 30         29 of 30
=====================================  ===============  ===============

By the project's reports on the same layout (``.ci/run``): clock arrival at SS mean 267.0 ps,
latest 286.8 ps, spread 35.0 ps; port registers -6.1 to +2.4 ps from the mean at SS; hold
needed at the pins at FF 143.0 ps for the RE inputs and 137.0 ps for ``res_tready``, within
release 1.1's 148.6 and 153.9 ps. The hold buffer report was not run on it.

Not run here: the release bars (``--release``), which the open goal fails by design, DRC beyond
the default draw, and the hand-off views. No release was made from this layout.
