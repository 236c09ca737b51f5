Views 5: release 2.0
====================

``make views`` and ``make views_read`` ran on the layout of ``signoff-07`` (``1f031b4``, the
same layout as the release commit ``1ca061c``), one corner a session.

The abstract keeps release 1.3's outline and pins. Against the abstract of ``views-04`` (1.3),
``SIZE``, ``ORIGIN``, ``CLASS`` and ``FOREIGN`` are the same, and all 173 pins carry the same
shapes on the same layers, signal and supply alike. The one difference in the pin sections is
the order in which the file lists the pins: 1.3's abstract lists ``VDD`` and ``VSS`` first,
2.0's lists them after the signal pins. Obstructions are new, since every layer is laid out
anew. The GDS read back with 171 signal pins on M4, 242 supply rectangles on M7, the die's
size, and the 20 macros as empty cells.

=========================================  ===============  ===============
Figure, smallest input slew and load       SS               FF
=========================================  ===============  ===============
Minimum period in the model                616.0 ps         401.0 ps
Clock tree insertion, without derates      316 to 406 ps    186 to 232 ps
``clk`` to ``res_tvalid``                  447 ps           264 ps
``clk`` to ``re_tready``                   513 ps           289 ps
Hold at ``re_tvalid``                      233 ps           148 ps
Least advance of the pin, RE stream        279.0 ps         170.4 ps
Least advance of the pin, ``res_tready``   279.0 ps         171.6 ps
=========================================  ===============  ===============

The minimum period at SS is under 625 ps. Under the small top with its registers at the
model's early and late insertion, the budgets at the block pins read::

    SS  re_data +1.8 / +36.7   re_tready +41.7 / +64.2   result +21.7 / -12.7   res_tready -27.5 / +36.7
    FF  re_data +166.4 / +15.5 re_tready +155.6 / +34.0  result +100.7 / -1.9   res_tready +92.5 / +14.3

(setup / hold in ps). The model's insertion range is the whole spread of the block's register
arrivals under its derate, 90 ps at SS, while the budgets count from the mean arrival, so this
reading takes up to half that range off a port budget. Flat timing of the netlist, SPEF and
each mode's SDC meets every port at both corners (SS: re_data +31.6 / +44.6, result +23.8 /
+66.3, res_tready +4.6 / +26.0; FF: res_tready +107.3 / +10.5), and sign-off reads the worst
port path at +11.5 ps. The integration notes ask the modem to time these ports against the
mean insertion, or flat.

Not checked: the views in the modem's own top.
