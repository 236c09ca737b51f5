Sign-off 8: release 2.1
=======================

The whole sign-off run with ``--record`` on ``212317e`` (``signoff run
signoff/centaury_prs.toml --record -j 4``), on the layout of run 16 of ``clock-02`` (DEF
``d76ee22d``), after ``make reports``, ``reset_x``, ``reset_random`` and ``scan_shift`` had
passed on it::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        6 of 7 items passed
            fail cell_power_mw: 43.69 (at most 43.1) [open: ...]
    PASS  faults       10 of 10 items passed
    figures: ... cell_area_um2=12079 power_mw=243.63 period_ns=0.625 setup_slack_ns=0.014372
             hold_slack_ns=0.009212 cell_power_mw=43.69
    SIGNOFF OPEN centaury_prs (not signed off): 29 passed; open: goals

Every check passed but the power goal, which ``signoff/pending`` lists after the three attempts
of ``clock-02``. ``runs/signoff.csv`` was renewed with 15 figures. The worst setup path runs
from an accumulator register into an SRAM's write data, and the worst hold path into a combine
buffer bank's write enable. The drop bound at 625 ps (``make ir_bound`` on this run's folder)
is 2.600% on VDD and 2.566% on VSS, with the largest fixed share 0.660 at an accumulator SRAM.

=====================================  ===============  ===============
Figure                                 2.0 (release)    ``signoff-08``
=====================================  ===============  ===============
Setup, SS                              +11.5 ps         +14.4 ps
Hold, FF                               +9.5 ps          +9.2 ps
Scan shift setup, hold                 +5.68 ns, 9.5    +5.73 ns, 9.2
Standard-cell power                    42.79 mW         43.69 mW
of these clock tree                    7.81 mW          9.02 mW
Port skew at SS                        9.3 ps           8.5 ps
Clock slew at the pins, TT             not kept         28.0 ps
Drop, VDD and VSS                      2.39%, 2.36%     2.39%, 2.36%
Cell area                              12,462 um2       12,079 um2
Synthesized cells                      66,872           66,805
Mutants                                28 of 30         28 of 30
=====================================  ===============  ===============

Not run here: the release bars (``--release``), which the open goal fails by design, and
DRC beyond the default draw (run ``release-2.1``).
