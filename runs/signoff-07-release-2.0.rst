Sign-off 7: release 2.0
=======================

The whole sign-off run with ``--record`` on ``1f031b4``, the first 625 ps layout whose flow
met every own bar but the RE inputs' hold at the pins (``make signoff``'s targets first, then
``signoff run signoff/centaury_prs.toml --record -j 4``)::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    ERROR faults       8 of 9 items passed
            error ir_bound_over: a fault needs a patch or a build (or both), and one of fails and command
    figures: ... period_ns=0.625 setup_slack_ns=0.011515 hold_slack_ns=0.009483 cell_power_mw=42.786
    SIGNOFF FAIL centaury_prs (not signed off): 29 passed; failed: faults

Every check but ``faults`` passed, and ``runs/signoff.csv`` was renewed with 15 figures. The
drop bound's planted fault named only a command; it now copies its bad report over a passing
one (``tests/cases/ir_within``), and ``--only faults`` then passed. A whole run before it, on
``dcdcfbf``, was stopped after two findings: ``frozen`` stopped because its start held no cell
(the extract now carries the 20 macros), and setup read +7.3 ps on ``res_tready``, which
sign-off times from another register near the mean than the flow does. The ECO round now
repairs those paths against 10 ps more.

==========================  ==============  ==============
Figure                      1.3 (release)   ``signoff-07``
==========================  ==============  ==============
Clock                       709 ps          625 ps
Setup, SS                   +14.9 ps        +11.5 ps
Hold, FF                    +7.6 ps         +9.5 ps
Standard-cell power         36.09 mW        42.79 mW
Drop, VDD                   2.52%           2.39%
Cell area                   12,150 um2      12,462 um2
Mutants                     29 of 30        28 of 30
==========================  ==============  ==============

The drop bound at 625 ps from this run's ``ir`` and ``power/instances.tsv`` (``make
ir_bound``): largest fixed share 0.660 at an accumulator bank, factor 1.0887, VDD 2.601% and
VSS 2.574%, within 3%.

Not checked in this run: the faults planted only at a release, and the drop with the macros'
own figures at 625 ps (the bound stands in for it).
