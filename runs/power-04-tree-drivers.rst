Power 4: the tree's drivers by slack, and leaf drivers sized to their load
===========================================================================

Release 2.1 draws 43.69 mW in standard cells on the workload (``signoff-08``) against the goal
of 43.1 mW, and run ``clock-02`` records three attempts that missed it. This record covers a
fourth: two steps that take energy out of the SLVT tree where the paths through it keep their
margins, tried alone, together, and with the earlier attempts' settings. Both steps, and a third
that run 9 tried, are in the flow behind switches that release 2.1 leaves off
(``flow/settings.tcl``: ``leaf_sizing``, ``upper_sizing`` and ``recover_tree_drivers``), so the
release layout is unchanged. Figures marked flow are the flow's own timing on its extraction of
the routed layout and its power estimate at TT (``make power_estimate``); sign-off's are
``signoff run --only slack,electrical,power`` on the run's layout.

Where the power is
------------------

The flow's estimate on the release layout (DEF ``d76ee22d``), by kind of cell:

==================================  =====  ======  ==========================================
Cells                               Count  mW      Note
==================================  =====  ======  ==========================================
Registers, RVT                      11904  15.30
Registers, LVT and SLVT              2395   5.88   ``SDFHx1``: 1.66 (LVT) against 1.09 uW
                                                   (RVT) internal power each
Clock tree, SLVT buffers              982   9.01   leaf ``BUFx8``: 737 cells, 5.77 mW
SRAM clock buffers (in the above)      20   0.88   ``BUFx24`` and ``BUFx16f`` for 25 fF pins
Clock gates                           107   0.14
Logic, RVT / LVT / SLVT             59824  14.89
Hold buffers                         1738   0.45
==================================  =====  ======  ==========================================

Probes on the same routed layout, each one change on its own with no repair after it (setup at
SS and hold at FF by the flow, +8.1 and +8.8 ps before; total power by the flow at TT):

=================================================================  ========  =======  ======
Change                                                             Power     Setup    Hold
=================================================================  ========  =======  ======
every LVT and SLVT register made RVT (2,395)                       -0.44 mW  -64.8    +8.7
every tree driver above the leaves made LVT (171)                  -0.22 mW  -0.2     +8.2
the 107 clock gates made LVT                                       -0.04 mW  -4.4     +8.8
leaves in LVT where their registers keep 15 ps of setup (388)      -0.17 mW  +8.1     +8.8
drivers above the leaves in LVT while setup stays over +8.0 ps     -0.15 mW  +8.0     +10.3
  (134 of 171)
flavour recovery again at a margin of 12 ps / 10 ps                -0.07 /   +8.1     +8.8
                                                                   -0.11 mW
=================================================================  ========  =======  ======

A register's flavour is the largest single lever, but the registers still in LVT or SLVT are
the ones on the slowest paths. The recovery stage had already stepped 2,315 registers from
SLVT and 1,928 to RVT, and the same stage again at 12 ps gains 0.07 mW.

Two steps
---------

Tree drivers in flavour recovery (``recover_tree_drivers``). After the registers and the
logic, the recovery stage steps the tree's SLVT drivers to LVT. A leaf is tried where every
register or SRAM that it drives has a step (3 ps) over the margin, and kept where each keeps
the margin. A driver above the leaves is judged on the sinks of its branch that lie within a
step of the margin: each must keep the margin, or its slack if already under it. Its whole
branch moves together, so only paths that leave the branch lose slack. Every sink must keep
the tree stage's hold margin of 5 ps at FF, or its slack if already under it.

Leaf sizes (``leaf_sizing``). The tree builder's smallest driver is ``BUFx8``, sized for a full
leaf of 30 pins; 345 of the release layout's 792 leaves hold fewer than 15 pins. After the
tree is built, each leaf of registers takes the smallest of ``BUFx4f``, ``BUFx6f``, ``BUFx8``
and up whose slowest edge at its pins stays within the mean of the leaves of 25 pins or more
at SS (30.4 ps), never larger than the builder's choice.

Runs
----

Each run is the flow with the settings given, on the code of this record's commit, from the
first stage whose inputs changed: the recovery stage for runs 1 and 3, the tree stage for run
2, and the floorplan for runs 4 to 6, 8 and 9 (run 7 from the recovery stage of run 6). Runs 1
and 5 to 9 ran at the flow's 8 threads; runs 2 and 3 ran their stages at 7 threads and run 4
at 6, so a rebuild at 8 threads may differ from them in detail. The recovery margin is set in
``flow/recover.tcl`` and the ECO round's hold margin (``eco_hold_margin``) in
``flow/settings.tcl``; run 7 also lets a leaf that drives an SRAM be tried without the step
over the margin, a change to the leaves' loop that is not in the commit and is given below:

===  ============================================  =====  =====  ======  =======  =======  ======
Run  Settings                                      Setup  Hold   Power   Setup    Hold     Power
                                                   flow   flow   flow    sign-    sign-    sign-
                                                                         off      off      off
===  ============================================  =====  =====  ======  =======  =======  ======
r    release 2.1 (run 16 of ``clock-02``)           +8.1  +10.4  45.69   +14.4    +9.2     43.69
1    ``recover_tree_drivers 1``: 418 leaves and     +3.9  +10.4  45.42   +11.4    +9.0     43.42
     88 of 171 drivers above them to LVT
2    run 1 and ``leaf_sizing 1``: 454 of 792        +7.3   +7.3  45.26   +12.0    +5.4     43.24
     leaves smaller; 426 and 87 to LVT
3    run 2 with the recovery margin at 12 ps        +4.3   +7.3  45.18   +11.4    +5.4     43.16
4    run 3 with leaves of 40 pins                   -1.7   +8.3  46.17
5    run 1 with leaves of 40 pins and the           +2.7   +6.1  45.09
     recovery margin at 12 ps (``clock-02``'s
     runs 13 and 14 with the drivers above the
     leaves)
6    run 3 with the recovery margin at 10 ps and    +1.8  +12.3  45.12   +6.6     +10.2    43.10
     the ECO round's hold margin at 13 ps
7    run 6 with the recovery margin at 12 ps and    -1.4   +6.1  46.64
     the SRAM clock buffers tried too
8    run 3 with the ECO round's hold margin at      +4.3  +12.6  45.20   +11.4    +11.8    43.19
     13 ps
9    run 8 with ``upper_sizing 1``: 108 drivers     +7.1  +10.3  46.18
     above the leaves smaller
===  ============================================  =====  =====  ======  =======  =======  ======

Setup and hold in ps, power in mW (the flow's estimate is the standard cells at TT, 1.046
times sign-off's on the release layout). Sign-off's groups, clock tree, registers and logic:
run 1 8.75, 20.49, 14.18 mW; run 2 8.60, 20.40, 14.24 mW; run 3 8.61, 20.33, 14.22 mW; run 6
8.58, 20.28, 14.24 mW (43.101 mW in all); run 8 8.61, 20.33, 14.25 mW.

Run 1 takes 0.27 mW out of the tree and holds every timing goal (+11.4 ps, +9.0 ps at
sign-off). Run 2's leaf sizes take 0.18 mW more, but sign-off reads hold +5.4 ps at FF, under
the 6.5 ps goal, where the flow read +7.3 ps: the write data of ``u_fft.u_commutator1``'s
lane 1 SRAM, launched at 160 ps and captured by the SRAM clock at 196 ps at FF through one
inverter and one ``HB1xp67``, with the macro's 50 ps hold time. The ECO round keeps 11 ps of
hold and did not reach it there; the cause in the round was not found. Run 3 reads 43.16 mW,
0.06 mW over the goal, with the same hold miss.

Run 6 moves both margins: recovery at 10 ps comes to 43.10 mW (43.101), the goal's figure,
and the ECO round's hold margin at 13 ps brings hold back to +10.2 ps, but setup falls to
+6.6 ps at sign-off (a column register of the FFT's first stage), under the +10 ps goal. From
run 3 to run 6 the two margins took 0.06 mW and 4.8 ps of setup at sign-off. The ECO round's
setup repair, which keeps 20 ps in hand, changed no cell in runs 1 to 6: on the routed wires it
takes back each of its moves, so the recovery margin sets the final setup.

Run 7 lets a leaf that drives an SRAM be tried without the step over the margin, so that the
SRAM clock buffers may step to LVT as well (the SRAMs' read paths keep 75 ps of setup or more
on the release layout). The change to the leaves' loop in ``flow/recover.tcl``, not committed::

    set macro 0
    foreach cell $sinks { if {[string match fake* [get_property $cell ref_name]]} { set macro 1 } }
    if {!$macro} {
        foreach cell $sinks { if {[worst_pin_slack $cell] < $recover_margin + $recover_step} { set ok 0; break } }
    }

A path in the combine buffer then came to -4.9 ps and the ECO round's setup repair added 4,320
buffers, 1.6 mW more in the flow's estimate; the path was not read further.

Run 8 is run 3, built at 8 threads from the floorplan, with the ECO round's hold margin at 13 ps,
as in run 6. It meets every timing goal and comes to 43.19 mW, 0.09 mW over the goal. The
project's own reports on its routed database (``make clock_report input_hold_report
vt_report hold_buffers_report``) meet every bar of 2.1: clock arrival at SS mean 263.6 ps,
latest 292.6 ps, spread 51.1 ps; port registers -8.0 to +1.0 ps from the mean at SS; hold at
the pins 134.2 ps for the RE inputs and 133.5 ps for ``res_tready``; 1,983 hold buffers; SLVT
14.6% of logic cells. The latency, fanout and scan checks and the rest of sign-off were not run
on it.

Run 9 sizes the drivers above the leaves by the leaves' rule as well (``upper_sizing``). The
tree's own power fell by 0.18 mW in the flow's estimate, but the repair behind the tree sized
up more cells (cell area 166 um2 over run 8's), and the registers drew 0.88 mW and the logic
0.28 mW more; it was not signed off.

Leaves of 40 pins (runs 4 and 5) cost setup at the accumulator's SRAM write data, launched at
296 ps and captured at 250 ps at SS in run 5, and in run 4 the slower edges took the registers'
own power up by 1.0 mW, more than the tree saved.

What limits the goal
--------------------

2.1's tree is SLVT so that the registers' clock arrives early enough for the RE inputs' hold at
the pins (135.4 ps against the bar of 148.6 ps), and it draws 1.2 mW more than 2.0's LVT tree.
The drivers whose paths keep their margins give back 0.27 mW (run 1). Beyond that, each step
slows the leaves' edges or moves whole leaves, and the SRAM write paths sit between the SRAM
clocks, which the tree reaches through one large buffer, and registers on ordinary leaves:
slower leaves take setup from the accumulator's SRAMs (runs 4 and 5, and ``clock-02``'s runs 13
and 14) or hold from the commutators' (runs 2 and 3), which a hold margin of 13 ps in the ECO round
gives back (run 8). What is left comes from the recovery
margin, which sets the final setup (run 6). The goal stays open in ``signoff/pending`` at
release 2.1's 43.69 mW. The lowest figure with every timing goal met is run 8's 43.19 mW
(setup +11.4 ps, hold +11.8 ps); run 3 reads 43.16 mW with hold at +5.4 ps, and run 6
43.10 mW with setup at +6.6 ps. None of these layouts was released.
