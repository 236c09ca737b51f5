Views 7: release 2.2
====================

``make views`` and ``make views_read`` ran on the routed layout of release 2.2 in
``build/flow/final``, built from ``b56f45d`` (final DEF ``09ecd743...``, GDS ``bc383682...``),
one corner a session and with 8 threads. ``make final`` found every stage's stamp equal to its
inputs and built nothing. ``make views`` ran ``make reports`` first, so ``latency.txt``,
``fanout.txt`` and the input hold report below come from the same database. Both reports pass:
32 register stages traced against the model's 32, and no register above 24 loads. For the
comparison, release 2.1's layout was built again from ``212317e`` in a clone with a build folder
of its own (DEF ``d76ee22d...`` and GDS ``e91bd2e8...``, the same as delivered), and its views
written by the same ``make views``.

Abstract and constraints
------------------------

The abstract keeps 2.1's outline and pins. It is the same as 2.1's abstract byte for byte from
the first line through the last pin: ``SIZE 329.4 BY 83.97``, ``CLASS BLOCK``, ``FOREIGN
centaury_prs 0 0``, and all 173 pins in the same order with the same shapes on the same layers
(171 signal pins on M4, ``VDD`` and ``VSS`` with 121 M7 straps each, every strap a pin shape as
``make views`` checks). With 2.1's abstract as ``centaury_prs-2.1.lef``::

    diff <(sed -n '1,/^  OBS/p' centaury_prs-2.1.lef) <(sed -n '1,/^  OBS/p' build/views/centaury_prs.lef)

prints nothing, and ``cmp`` of the whole files stops at line 1639, the first rectangle of the
obstructions. The obstructions are new with the layout: 87,179 rectangles against 2.1's 81,806,
more on the SLVT and RVT implant layers (19,692 against 16,060 and 30,299 against 28,772) with
the larger SLVT share, more on M3, M4, M6 and M7 (M6 2,269 against 1,950), and fewer on M2 and
M5. The GDS read back with 171 signal pins
on M4, 242 supply rectangles on M7, the die's size and the 20 macros as empty cells.

Both SDC files differ from 2.1's only in the reference register of the port budgets, which is
now ``u_front.u_descramble.beat[51]$_DFF_P_`` (2.1:
``u_fft.g_stage[1].g_twiddle.u_twiddle.g_lane[0].g_slice[2].address_q[7]$_DFF_P_``). With the
reference pin taken out of every line, ``diff`` of each mode's file against 2.1's prints nothing.

Timing models
-------------

Read from each Liberty file at the smallest input slew and load: the rising ``clk`` tree paths,
the first rising-edge arc's rise delay and the hold check's rising constraint, as in
``views-06`` (a scratch reader, not committed; on 2.1's files it gives ``views-06``'s figures).

===========================================  ===========  ===========  ===========  ===========
Figure, smallest input slew and load         SS, 2.1      SS, 2.2      FF, 2.1      FF, 2.2
===========================================  ===========  ===========  ===========  ===========
Minimum period in the model                  616.9 ps     616.9 ps     413.1 ps     390.0 ps
Clock tree insertion, without derates        228 to 271   232 to 278   155 to 186   155 to 189
``clk`` to ``res_tvalid``                    374 ps       363 ps       235 ps       235 ps
``clk`` to ``re_tready``                     411 ps       395 ps       263 ps       248 ps
Hold at ``re_tvalid``                        153 ps       169 ps       120 ps       134 ps
Least advance of the pin, RE stream          203.5 ps     202.2 ps     149.2 ps     152.6 ps
Least advance of the pin, ``res_tready``     186.2 ps     194.2 ps     135.7 ps     140.7 ps
===========================================  ===========  ===========  ===========  ===========

The minimum period at SS is 8.1 ps under 625 ps, the worst internal setup slack on the delivered
SPEF, now at a register of the column 2 twiddle's sums (``u_fft.u_twiddle0.g_lane[0].whole_i[14]``)
and not at an SRAM pin. The insertion range at SS is 46 ps wide against 2.1's 44 ps, 4 ps later
at its early end and 7 ps at its late end.

Ports under the small top
-------------------------

With the top's registers clocked at the model's early and late insertion, setup / hold at the
block pins in ps (2.1 from ``views-06``):

==============  ===============  ===============  ===============  ===============
Group           SS, 2.1          SS, 2.2          FF, 2.1          FF, 2.2
==============  ===============  ===============  ===============  ===============
``re_data``     +75.0 / +24.1    +68.3 / +29.7    +193.0 / +6.3    +192.2 / +2.6
``re_tready``   +54.8 / +109.8   +82.3 / +81.8    +149.5 / +54.4   +167.2 / +37.1
``result``      +19.9 / +28.0    +24.2 / +52.7    +102.9 / +8.8    +97.2 / +22.3
``res_tready``  +33.4 / +41.4    +22.9 / +37.7    +113.6 / +19.8   +107.7 / +14.5
==============  ===============  ===============  ===============  ===============

Every budget is met at both corners on this reading. The least margin is the RE stream's hold
at FF, +2.6 ps at the pin against 2.1's +6.3 ps. A modem tree balanced to the model's early
insertion and derated 5% early clocks its registers 147.5 ps after the pin (155.24 ps x 0.95),
5.1 ps short of the 152.6 ps that the RE stream needs (2.1: 1.5 ps short). ``res_tready`` keeps
6.8 ps at FF, and at SS the RE stream and ``res_tready`` keep 18.1 and 26.1 ps
(220.3 ps from 231.86 ps x 0.95).

Flat timing
-----------

The delivered netlist, SPEF and each mode's SDC, ``func`` mode, setup / hold in ps:

==============  ===============  ===============  ===============  ===============
Port group      SS, 2.1          SS, 2.2          FF, 2.1          FF, 2.2
==============  ===============  ===============  ===============  ===============
``re_data``     +66.6 / +45.3    +63.5 / +49.7    +199.6 / +10.9   +190.5 / +12.7
``re_tready``   +61.4 / +126.5   +110.2 / +120.6  +149.4 / +73.9   +189.6 / +62.6
``result``      +12.0 / +53.5    +30.2 / +80.9    +96.8 / +34.0    +107.0 / +41.8
``res_tready``  +31.4 / +36.2    +22.3 / +36.7    +121.9 / +14.3   +109.6 / +18.7
worst, all      +8.1 / +29.4     +8.1 / +28.5     +96.8 / +6.7     +107.0 / +8.4
==============  ===============  ===============  ===============  ===============

TNS is 0 at both corners in both modes. The ``shift`` mode's worst hold is the same as
``func``'s: +28.5 ps at SS at a scan input of a column 8 register copy, and +8.4 ps at FF at a
commutator SRAM's write data. No port path starts or ends at an SRAM pin. The SPEF leaves 1,658
drivers unannotated (2.1: 1,659).

``make reports`` on the same database gives the hold needed at the pins at FF with an ideal
edge at ``clk``:

::

    inputs         count    need ps   bar ps  worst input
    RE stream         68      143.0    148.6  re_tdata[51]
    res_tready         1      137.0    153.9  res_tready
    input_hold: pass

against 135.4 and 132.1 ps on 2.1 (``views-06``).

Other reports on the same database
----------------------------------

- ``make hold_buffers_report``: 1,613 hold buffers (113 on scan hops within a leaf, 129 across
  leaves, 15 into gated registers, 1,255 on other logic, 101 at ports), equal to
  ``flow/cell_origins.py``'s count.
- ``make tree_report`` with sign-off's instance power of ``signoff-09``: 772 buffers and 107
  gates, 8.457 mW (gates 0.161 mW, internal 3.411 mW); 41 ``BUFx12f_SL`` in data nets as
  ordinary buffers, against two on 2.1's layout by the same report; no clock inverter in a data
  path. Eight clock nets carry the tree's non-default rule and 872 the default (2.1: 9 and
  1,082, counted the same way by a scratch query).
- ``make power_estimate``: 45.85 mW of standard-cell power on the workload at TT, against
  sign-off's 43.79 mW, and 1.57 mW of leakage at SS (2.1: 1.14 mW), with the SLVT share at 18.8%
  against 15.5%.
- ``make picture`` drew ``doc/layout.png`` from this layout.

Not checked
-----------

- The views in the modem's own top.
- Why the minimum period at FF fell by 23.1 ps. No port or budget rests on it.
- Release 1.1's agreement of model and flat timing within 0.1 ps at the pins was not measured
  again.
