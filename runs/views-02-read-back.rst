Hand-off views 2: read back once
================================

``make views PNR_THREADS=4`` wrote every hand-off view from the signed-off database (the
layout built on ``faecd9d``), after ``make reports`` had renewed ``latency.txt`` and
``fanout.txt`` on it (``latency: pass``). Every stage stamp of ``build/flow`` matched its
inputs, so nothing of the layout was rebuilt. ``make views_read`` then read each view back
as the modem's integration will. The two targets took 54 s and 22 s.

The abstract needed no supply pins added, because ``write_abstract_lef`` already writes the
M7 straps as ``VDD`` and ``VSS`` pins. ``flow/views.tcl`` compares them with the special
wires of the database::

    supply VDD: 121 M7 straps, 121 pin shapes, 0 straps without one
    supply VSS: 121 M7 straps, 121 pin shapes, 0 straps without one

KLayout found one top cell, ``centaury_prs``, with the LEF's size, and every LEF pin inside
pin shapes and with its label on its own layer. The only empty cells are the kit's SRAMs::

    bounding box: (0.000, 0.000) to (329.400, 83.970) um, 329.400 x 83.970
    M4: 171 pins with 171 rectangles, 171 inside pin shapes, 171 pins labelled
    M7: 2 pins with 242 rectangles, 242 inside pin shapes, 2 pins labelled
    empty fakeram_256x64: 4 instances
    empty fakeregfile_128x64: 10 instances
    empty fakeregfile_32x46: 2 instances
    empty fakeregfile_64x64: 4 instances

Flat timing read the delivered netlist, SPEF and each mode's SDC at each corner with a clean
``check_setup``, and warned only of the filler, decap and tap cells, which have no Liberty.
It gave +1.8 ps of setup (func, SS), as in ``views-01``, and +7.2 ps of hold (FF), as in the
flow's final report, with no negative slack in either mode. Sign-off's own extraction gives
+14.0 ps and +6.6 ps. The 307 drivers without parasitics all drive nothing (216 unused SRAM
read bits and 91 adder outputs). No port path of either mode starts or ends at an SRAM pin.

For the models, a small top of 69 launching and 67 capturing registers (``DFFHQNx1``), one on
each stream pin, was generated from the abstract's pins. Abstract and model agree on all
171 signal pins. The top's registers were clocked at the model's early and late insertion
(282.9 and 330.6 ps at SS, 172.3 and 200.6 ps at FF), and the specification's budgets stood
on the block's pins. The tightest pin is ``res_tready`` at SS, as in sign-off::

    Startpoint: u_block/res_tready (internal path startpoint clocked by clk)
     685.6  685.6 v input external delay
            689.0 ^ u_block/clk (centaury_prs)
       3.1  692.1   library setup time
              6.5   slack (MET)

The table sets each pin's slack in the model against flat timing of the same budgets.

==================  ========  ========  ========  ========
Slack (ps)          SS model  SS flat   FF model  FF flat
==================  ========  ========  ========  ========
RE in, setup        +68.9     +72.5     +247.1    +251.9
RE in, hold         +130.4    +115.5    +43.5     +36.3
re_tready, setup    +144.9    +117.1    +258.5    +244.2
re_tready, hold     +131.6    +128.4    +60.5     +61.5
result, setup       +106.4    +69.5     +195.7    +175.9
result, hold        +47.5     +56.8     +23.8     +32.1
res_tready, setup   +6.5      +9.7      +154.3    +158.5
res_tready, hold    +75.3     +63.2     +31.2     +25.5
==================  ========  ========  ========  ========

Setup at the inputs agrees within 5 ps. The outputs read 14 to 37 ps better in setup and 8 to
9 ps worse in hold under the small top, because a capturing register loads each output with
0.5 fF where the SDC puts 10 fF on the result and 2 fF on ``re_tready``. Hold at the inputs
reads 7 to 15 ps better in the model than flat, which is not explained. The integration
notes ask the modem for 15 ps of advance beyond what the model gives for that reason.

With the ``clk`` pin and the top's registers on one edge, both kinds of stream input miss
hold. The worst RE input at FF needs 117 ps at the pin, against a clock-to-output of 28 ps::

    Startpoint: launch_re_tdata_6 (rising edge-triggered flip-flop clocked by clk)
      27.8   27.8 v launch_re_tdata_6/QN (DFFHQNx1_ASAP7_75t_R)
             10.0 ^ u_block/clk (centaury_prs)
     117.0  127.0   library hold time
            -99.2   slack (VIOLATED)

``res_tready`` misses by 130.0 ps at SS (197.6 ps of hold at the pin) and 104.2 ps at FF. The
integration notes gave about 100 ps for the RE inputs, which holds only for ``re_tvalid``,
and said nothing of ``res_tready``. They now give the worst pin of each input and the advance
that the modem's tree must provide (153 and 129 ps for the RE inputs, 208 and 141 ps for
``res_tready``, at SS and FF). A tree balanced to the model's insertion provides it.

Not checked: the abstract in a top's placement and routing (pin access, spacing to the
block's edge), DRC or LVS of the GDS with real SRAM layouts, which do not exist, and the SPEF
against another extractor than the flow's. The small top has no wires, so its input slews and
loads are those of one register. The models describe the functional mode only, and no power
view or typical corner is delivered.
