Sign-off 6: release 1.3 with the joined-wire tap
================================================

One whole run of ``signoff run --record`` judged the 1.3 layout on ``e4d88e2``, after ``make
final equiv reports reset_x reset_random scan_shift`` in the working checkout. ``make final``
had rebuilt release 1.2's base, its GDS and DEF equal to the 1.2 release's sums, and carried
the change onto its spares with the tap of run ``eco-03``. The run took 36 minutes and ended in
SIGNOFF PASS, its figures recorded in ``runs/signoff.csv``::

    PASS  frozen       17 of 17 items passed, 207 s
    PASS  parasitics   3 of 3 items passed, 668 s
    PASS  slack        36 of 36 items passed, 671 s
    PASS  routing      6 of 6 items passed, 970 s
    PASS  equiv        6 of 6 items passed, 1584 s
    PASS  drc          3 of 3 items passed, 1941 s
    PASS  mutants      2 of 2 items passed, 2057 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 18 s
    SIGNOFF PASS centaury_prs: 30 passed; not applicable: antenna, rebuilt, levels, record

``frozen``: 0 cells added, removed, resized or moved; ports, pins, pin order, outline, base
layers and clock tree as in 1.2; M5 to M9 and V4 to V9 with 0 changes; 128 nets rerouted.
``equiv`` proved 14,153 registers' next states, 67 outputs and 2,548 macro inputs equal to the
1.3 RTL synthesized, with the new registers on spare flops and no setting for them.

=========================  ==============  ===============  ===============
Figure                     1.2 (4a3d4bd)   1.3, signoff-05  1.3, signoff-06
=========================  ==============  ===============  ===============
Setup, SS                  +16.8 ps        +12.4 ps         +14.9 ps
Hold, FF                   +7.6 ps         +7.6 ps          +7.6 ps
Shift setup, SS            +5.6 ns         +5.6 ns          +5.6 ns
Power                      221.64 mW       221.65 mW        221.65 mW
Standard cells             36.08 mW        36.09 mW         36.09 mW
Port skew, SS (sign-off)   21.2 ps         21.0 ps          21.1 ps
IR drop, VDD / VSS         2.52 / 2.45%    2.52 / 2.45%     2.52 / 2.45%
Coverage                   100%, 99.4%     100%, 99.4%      100%, 99.4%
Mutants                    29/30, 20/20    29/30, 20/20     29/30, 20/20
Spares used                0               11 flops, 68     11 flops, 68
=========================  ==============  ===============  ===============

The worst setup path ends at the clock gate enable of TRP 1's first context group, +14.9 ps;
the next ends in the transform at +15.3 ps. The surviving mutant is mutant 15, as in 1.2
(``tb/README.rst``). The routing check notes that nets with a non-default rule were held to
the LEF's spacing, not to the rule's, which is what run ``eco-03`` found in the layout. The
stage no longer gives the rule (run ``eco-04``).
