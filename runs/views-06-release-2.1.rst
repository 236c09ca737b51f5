Views 6: release 2.1
====================

``make views`` and ``make views_read`` ran on the routed layout of release 2.1 in
``build/flow/final``, built from ``212317e`` (final DEF ``d76ee22d...``, GDS ``e91bd2e8...``),
one corner a session and with 4 threads. The layout was not built again. Every stage's stamp
matched its inputs before the run, and the final GDS was passed to make as an old file (``-o``)
so that nothing could rebuild it. ``make views`` ran ``make reports`` first, so ``latency.txt``,
``fanout.txt`` and the input hold report below come from the same database. Both reports pass:
32 register stages traced against the model's 32, and no register above 24 loads.

Abstract and constraints
------------------------

The abstract keeps 2.0's outline and pins. It is the same as 2.0's delivered abstract byte for
byte from the first line through the last pin: ``SIZE 329.4 BY 83.97``, ``CLASS BLOCK``,
``FOREIGN centaury_prs 0 0``, no ``ORIGIN`` statement in either, and all 173 pins in the same
order with the same shapes on the same layers (171 signal pins on M4, ``VDD`` and ``VSS`` with
121 M7 straps each). With 2.0's abstract saved as ``centaury_prs-2.0.lef``::

    diff <(sed -n '1,/^  OBS/p' centaury_prs-2.0.lef) <(sed -n '1,/^  OBS/p' build/views/centaury_prs.lef)

prints nothing, and ``cmp`` of the whole files stops at line 1639, the first rectangle of the
obstructions. The obstructions are new with the layout: 81,806 rectangles against 2.0's 85,431,
fewer on the implant layers and more on M3 to M5. The GDS read back with 171 signal pins on
M4, 242 supply rectangles on M7, the die's size and the 20 macros as empty cells.

Both SDC files differ from 2.0's only in the reference register of the port budgets, which is
now ``u_fft.g_stage[1].g_twiddle.u_twiddle.g_lane[0].g_slice[2].address_q[7]$_DFF_P_`` (2.0:
``u_front.u_config.g_context[1].second_entries[26]$_DFF_P_``). Every delay is the same.

Timing models
-------------

===========================================  ===========  ===========  ===========  ===========
Figure, smallest input slew and load         SS, 2.0      SS, 2.1      FF, 2.0      FF, 2.1
===========================================  ===========  ===========  ===========  ===========
Minimum period in the model                  616.0 ps     616.9 ps     401.0 ps     413.1 ps
Clock tree insertion, without derates        316 to 406   228 to 271   186 to 232   155 to 186
``clk`` to ``res_tvalid``                    447 ps       374 ps       264 ps       235 ps
``clk`` to ``re_tready``                     513 ps       411 ps       289 ps       263 ps
Hold at ``re_tvalid``                        233 ps       153 ps       148 ps       120 ps
Least advance of the pin, RE stream          279.0 ps     203.5 ps     170.4 ps     149.2 ps
Least advance of the pin, ``res_tready``     279.0 ps     186.2 ps     171.6 ps     135.7 ps
===========================================  ===========  ===========  ===========  ===========

The minimum period at SS is 8.1 ps under 625 ps. That is the worst internal setup slack on the
delivered SPEF, at an accumulator SRAM's write data pin (``wd_in[43]``), so it is an estimate
on the SRAM's typical-only view. The insertion range at SS is 44 ps wide against 2.0's 90 ps:
its late end came down by 134 ps and its early end by 88 ps.

Ports under the small top
-------------------------

With the top's registers clocked at the model's early and late insertion, setup / hold at the
block pins in ps:

==============  ===============  ===============  ===============  ===============
Group           SS, 2.0          SS, 2.1          FF, 2.0          FF, 2.1
==============  ===============  ===============  ===============  ===============
``re_data``     +1.8 / +36.7     +75.0 / +24.1    +166.4 / +15.5   +193.0 / +6.3
``re_tready``   +41.7 / +64.2    +54.8 / +109.8   +155.6 / +34.0   +149.5 / +54.4
``result``      +21.7 / -12.7    +19.9 / +28.0    +100.7 / -1.9    +102.9 / +8.8
``res_tready``  -27.5 / +36.7    +33.4 / +41.4    +92.5 / +14.3    +113.6 / +19.8
==============  ===============  ===============  ===============  ===============

Every budget is met at both corners on this reading. The two misses of 2.0 are both read
against the late end of the insertion range, ``res_tready``'s setup through its input delay and
the result stream's hold through the modem's late capture edge, so the narrower range helps
both. Flat timing (below) separates the two causes. In flat timing ``res_tready``'s own paths
gained 26.8 ps at SS, less than half of the 60.9 ps gained here. The result stream's flat hold
fell from +66.3 to +53.5 ps, so the range accounts for all of its 40.7 ps gain here, and more.

The least margin is now the RE stream's hold at FF, +6.3 ps at the pin against 2.0's +15.5 ps.
A modem tree balanced to the model's early insertion and derated 5% early clocks its registers
147.7 ps after the pin, 1.5 ps short of the 149.2 ps that the RE stream needs (2.0 had 6 ps in
hand). ``res_tready`` keeps 12.0 ps at FF, and at SS the RE stream and ``res_tready`` keep 12.7
and 30.0 ps.

Flat timing
-----------

The delivered netlist, SPEF and each mode's SDC, ``func`` mode, setup / hold in ps:

==============  ===============  ===============  ===============  ===============
Port group      SS, 2.0          SS, 2.1          FF, 2.0          FF, 2.1
==============  ===============  ===============  ===============  ===============
``re_data``     +31.6 / +44.6    +66.6 / +45.3    +183.3 / +19.0   +199.6 / +10.9
``re_tready``   +43.4 / +119.9   +61.4 / +126.5   +158.3 / +62.2   +149.4 / +73.9
``result``      +23.8 / +66.3    +12.0 / +53.5    +102.2 / +40.0   +96.8 / +34.0
``res_tready``  +4.6 / +26.0     +31.4 / +36.2    +107.3 / +10.5   +121.9 / +14.3
worst, all      +4.6 / +26.0     +8.1 / +29.4     +102.2 / +9.7    +96.8 / +6.7
==============  ===============  ===============  ===============  ===============

TNS is 0 at both corners in both modes, and the ``shift`` mode's worst hold is the same as
``func``'s (+29.4 ps at SS and +6.7 ps at FF, both at scan inputs of twiddle registers). No
port path starts or ends at an SRAM pin. The SPEF leaves 1,659 drivers unannotated (2.0:
1,653): 1,284 outputs of the 107 spare clusters, 216 SRAM read data pins and 159 full adder
outputs.

``make reports`` on the same database gives the hold needed at the pins at FF with an ideal
edge at ``clk``:

::

    inputs         count    need ps   bar ps  worst input
    RE stream         68      135.4    148.6  re_tdata[18]
    res_tready         1      132.1    153.9  res_tready
    input_hold: pass

against 160.4 and 169.3 ps on 2.0 (run ``timing-03``).

Not checked
-----------

- The views in the modem's own top.
- Sign-off's reading of this layout. Its whole run was going on beside these runs, and no
  figure of it is used here.
- Why the minimum period at FF rose by 12.1 ps. No port or budget rests on it.
