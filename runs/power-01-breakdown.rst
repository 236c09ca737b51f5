Power 1: where the standard cells' power goes in release 1.0
===========================================================

The release 1.0 layout was rebuilt from ``13ef70a`` (its GDS has the released sum,
``2c20816...``) and ran sign-off's power check alone on it
(``signoff run --only power``). It gave 230.27 mW on the workload, of which 185.56 mW are the
macros' estimates and 44.71 mW the standard cells: 23.91 mW in registers, 8.10 mW in the clock
tree and 12.70 mW in logic. The macros are outside this job.

The flow now has a power estimate of its own. ``make power_activity`` runs the testbench's
workload on a stage's netlist in the simulator, without cell delays, and writes the toggles of
every net as SAIF. ``make power_estimate`` then reads that activity into the layout tool with
the stage's wires (extracted for the final database, estimated from placement for
``POWER_STAGE=cts``) and reports the standard cells by group at TT, and their leakage at SS.
On the same 1.0 database it gave 46.56 mW, which is 1.85 mW (4.1%) above sign-off's figure.
Levers are judged by the difference between two estimates, and the result confirmed with sign-off.

Standard-cell leakage is 0.26 mW at TT and 1.70 mW at SS (100 C) by the flow's estimate.

The tables below were written by ``flow/power_breakdown.py`` from sign-off's
``power/instances.tsv`` and the flow's activity and clock tree tables of the same netlist. Logic
cells are given the unit of the first register, clock gate or macro that their output reaches.

Power by unit
-------------

=================================  =====  ============  ========  ========  ========  =====
Unit                               Cells  Registers mW  Clock mW  Logic mW  Total mW  %
=================================  =====  ============  ========  ========  ========  =====
clock tree                         434    0.000         8.096     0.000     8.096     18.1
u_fft.u_twiddle0                   10170  1.624         0.000     2.060     3.684     8.2
u_fft.g_stage[1].g_twiddle         9016   1.426         0.000     2.040     3.466     7.8
u_fft.g_stage[2].g_twiddle         8544   1.345         0.000     2.079     3.424     7.7
u_fft.g_stage[3].g_twiddle         8320   1.388         0.000     1.944     3.332     7.5
u_front.u_config                   5204   2.631         0.000     0.284     2.915     6.5
u_front.u_combine_buffer           3339   1.626         0.000     0.596     2.222     5.0
u_fft.g_stage[2].u_commutator_mid  2389   1.635         0.000     0.093     1.728     3.9
u_front.u_gold                     4532   1.115         0.000     0.057     1.173     2.6
u_back.u_accumulator               1842   0.818         0.000     0.167     0.985     2.2
u_front.u_combiner                 1226   0.842         0.000     0.110     0.952     2.1
213 other units                    24817                                    12.729    28.5
all standard cells                 79833  23.912        8.096     12.698    44.706    100.0
=================================  =====  ============  ========  ========  ========  =====

Registers by activity
---------------------

Every register costs about 1 to 1.7 uW at its clock pin whether its value changes or not, so
the registers that hold are the first candidates.

===============  =========  ========  =======
Toggles a cycle  Registers  Power mW  uW each
===============  =========  ========  =======
never            75         0.118     1.58
below 1%         4052       5.866     1.45
1 to 10%         1549       1.984     1.28
10 to 30%        5880       10.934    1.86
30% and more     2238       5.009     2.24
===============  =========  ========  =======

The groups of 16 or more registers that change in under 1% of the cycles, largest first:

===========================================  =====  ========
Registers                                    Count  Power mW
===========================================  =====  ========
``u_front.u_config.contexts``                1408   2.402
``u_front.u_ingress.entry``                  134    0.231
``u_front.u_config.run_select``              128    0.219
``u_front.u_sequencer.profiles``             128    0.219
``u_back.u_egress.res_tdata``                64     0.134
``u_front.u_gold``, all registers below 1%  551    0.946
``u_front.u_sequencer`` slot and descriptor  140    0.238
===========================================  =====  ========

The transform's shorter delay lines are shift registers, whose every stage is clocked and
changes with the data in every cycle. They are not idle, but each sample is clocked once per
stage on its way through:

======  ==============  =========  ========
Length  Lines           Registers  Power mW
======  ==============  =========  ========
16      2               1088       1.635
8       2               512        0.791
4       2               272        0.439
2       2               128        0.228
1       2               68         0.127
======  ==============  =========  ========

The three detector and accumulator gates of 1.0 already hold the detector at 0.06 uW a
register. The combine buffer's address and write-data registers beside its eight macros (496
registers, 1.0 mW) load in every cycle, though each macro port is used in about one cycle in
four.

Clock tree
----------

The tree has ten levels of LVT buffers, almost all ``BUFx12f``. The two leaf levels drive all
13,794 registers and take 7.29 of its 8.10 mW, most of it as switching power of the leaf nets.

=====  =====  ================  =============================  ============  ========
Level  Cells  Registers driven  Cells by type                  Flavour       Power mW
=====  =====  ================  =============================  ============  ========
1-8    48     0                 BUFx24, BUFx12f, BUFx8, ICGx1  LVT, 3 RVT    0.806
9      235    8144              231 BUFx12f, 4 BUFx8           235 LVT       3.862
10     151    5650              146 BUFx12f, 3 BUFx8, 2 BUFx4  151 LVT       3.429
=====  =====  ================  =============================  ============  ========

Logic by flavour and drive
--------------------------

=======  ==========  =====  ========
Flavour  Drive       Cells  Power mW
=======  ==========  =====  ========
LVT      x1 or less  8682   1.417
LVT      x2          4904   1.371
LVT      x3 and up   110    0.051
RVT      x1 or less  25618  2.690
RVT      x2          6785   1.634
RVT      x3 and up   889    0.187
SLVT     x1 or less  12729  3.152
SLVT     x2          5505   2.000
SLVT     x3 and up   383    0.195
=======  ==========  =====  ========

The four twiddle units take 8.1 mW of the 12.7 mW of logic, in their multipliers.

Levers
------

==============================================  ================  =============================
Lever                                           Estimated saving  Basis
==============================================  ================  =============================
Clock gates on the TRP context field groups     2.4 mW            1,536 idle registers
and the run select
Ring buffers with a gate per word in place of   1.8 mW            1,872 registers clocked in
the shift-register delay lines of 16, 8 and 4                     every cycle
Gates on the combine buffer's port registers    0.6 mW            496 registers used one cycle
                                                                  in four
Gates on the ingress entries and the            0.7 mW            about 450 idle registers
sequencer's slot, count and descriptor
registers
Leaf nets of gated registers                    about 1.0 mW      0.5 uW of leaf net a register
Vt and size recovery on the routed database     0.5 to 1.0 mW     12.7 mW of logic, 18,617 SLVT
==============================================  ================  =============================

Not taken: the Gold generator's pipeline registers (0.95 mW) run freely and load new values
only when the sequencer's target changes, which no single signal marks. A gate there would need
an enable derived from every input of the pipeline, and it stays. The egress data registers
(0.13 mW) have 16 ps of setup slack at their enable, too little for a gate early in the tree.
