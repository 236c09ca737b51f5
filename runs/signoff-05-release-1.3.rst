Sign-off 5: release 1.3, the reconfigured flag in metal
=======================================================

One whole run of ``signoff run --record`` judged the 1.3 layout on ``6b2f996``, after ``make
final equiv reports reset_x reset_random scan_shift`` in the working checkout. ``make final``
had rebuilt release 1.2's base from this checkout, its GDS and DEF equal to the 1.2 release's
sums, and carried the change onto its spares (run ``eco-02``). The run took 28 minutes and
ended in SIGNOFF OPEN::

    PASS  frozen       17 of 17 items passed, 163 s
    PASS  parasitics   3 of 3 items passed, 590 s
    PASS  slack        36 of 36 items passed, 592 s
    PASS  routing      6 of 6 items passed, 752 s
    PASS  equiv        6 of 6 items passed, 1446 s
    PASS  drc          3 of 3 items passed, 1500 s
    PASS  mutants      2 of 2 items passed, 1642 s
    OPEN  goals        5 of 6 items passed, 0 s
            fail setup_slack_ns: 0.012415 (at least 0.014) [open: ...]
    PASS  faults       8 of 8 items passed, 12 s
    SIGNOFF OPEN centaury_prs (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

``frozen`` found 0 cells added, removed, resized or moved, the ports, pins, pin order, outline,
base layers and clock tree as in 1.2, and M5 to M9 and V4 to V9 unchanged, with 128 nets
rerouted. ``equiv`` proved the ECO's netlist equal to the 1.3 RTL synthesized, with the new
registers on spare flops and no setting for them. The project's own checks passed on the same
layout: equivalence (rtl and copies, each spare flop that carries a new register under that
register's name), the four-state and random-start reset with the clock gate check, the scan
shift through the 16 chains with the 11 spare flops of the change in them, and the latency,
fanout, clock, Vt, floorplan and spare reports.

The goal of +14 ps is missed by 1.6 ps at the clock gate enable of TRP 1's first context
group, and ``signoff/pending`` lists it. The flags must see the parser's decode of a context
packet's beat 0, which feeds the eight enables through AO21x1 gates, and the tap on that decode
adds 1.7 fF to it (run ``eco-02``). No release run was made, since ``make release`` allows no
open item.

=========================  =============  =============
Figure                     1.2 (4a3d4bd)  1.3 (6b2f996)
=========================  =============  =============
Setup, SS                  +16.8 ps       +12.4 ps
Hold, FF                   +7.6 ps        +7.6 ps
Shift setup, SS            +5.6 ns        +5.6 ns
Power                      221.64 mW      221.65 mW
Standard cells             36.08 mW       36.09 mW
Registers                  17.39 mW       17.39 mW
Clock tree                 6.68 mW        6.68 mW
Logic                      12.01 mW       12.01 mW
Port skew, SS (sign-off)   21.2 ps        21.0 ps
IR drop, VDD / VSS         2.52 / 2.45%   2.52 / 2.45%
Coverage                   100%, 99.4%    100%, 99.4%
Mutants                    29/30, 20/20   29/30, 20/20
Spares used                0              11 flops, 68 gates
=========================  =============  =============

CI (``.ci/run``, ``make ci``) passed on a clean clone of ``6b2f996`` with an empty HOME in 14 min
50 s, beside this run; its base matched the 1.2 release's sums there too.

The surviving mutant is mutant 15, counter 1's shortened ``active`` flag, as in 1.2
(``tb/README.rst``).

DRC windows
-----------

The change touched 54 of the die's 297 windows of 10 um, those whose wires or vias differ
between the base's DEF and the final DEF (``flow/drc_windows.py --changed``). The
windows of seeds 1 to 12 were read from the clips that a run writes before its deck starts, and
the ``drc`` group ran with ``--seed`` 2, 12, 4, 1, 8 and 11, each in a folder of its own, beside this
run. Every run passed with no marker outside the rules that stock blocks break too::

    default   PASS  drc  3 of 3 items passed   42,613 stock-rule markers, not judged
    --seed 2  PASS  drc  3 of 3 items passed   43,832
    --seed 12 PASS  drc  3 of 3 items passed   42,398
    --seed 4  PASS  drc  3 of 3 items passed   40,540
    --seed 1  PASS  drc  3 of 3 items passed   42,805
    --seed 8  PASS  drc  3 of 3 items passed   43,462
    --seed 11 PASS  drc  3 of 3 items passed   42,735

With the default draw they reached 49 of the 54 windows. Windows 19/6 and 22/4 lie in the draws of seeds 9, 10 and 7, which were not run; 14/2, 22/8 and 24/7 lie in none of the twelve draws read.

Views
-----

``make views`` wrote the hand-off views from this layout, which are not released. The LEF
has the same size, the same 173 pins with the same shapes, and the same obstructions on every
layer but M3 and M4, whose obstruction rectangles follow the new wires (4,174 and 3,866 against
4,204 and 3,926 in 1.2). The views were not read back.

What was not run: a whole-die DRC, the release run, the views' read-back, and DRC and LVS
with real SRAM layouts (the kit has none).
