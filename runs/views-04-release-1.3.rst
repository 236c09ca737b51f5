Hand-off views 4: release 1.3
=============================

``make views`` and ``make views_read`` ran on the 1.3 layout of ``signoff-06`` (final DEF
``d50410e7...``, GDS ``b8096770...``, the same as the release run's), after ``make reports``.
The views are written one corner a session, SS and then FF, from the functional SDC.

Read-back
---------

The abstract and each model under the small top, the netlist, SPEF and each mode's SDC in flat
timing, and the GDS in KLayout, as in ``views-03``:

- GDS: one top cell of the LEF's size, 329.400 x 83.970 um; 171 signal pins on M4 and the two
  supplies' 242 straps on M7, each inside its pin shape and labelled; the 20 SRAMs empty. Pass.
- Flat timing of the delivered netlist, SPEF and SDC: worst setup +4.9 ps at SS and worst hold
  +7.6 ps at FF in ``func`` (the flow's extraction, which reads below sign-off's +14.9 ps), and
  no negative slack in ``shift``; no SRAM pin starts or ends a path to a port.
- The models under the small top: every port group meets its budget with positive setup and
  hold at both corners when the top's registers are clocked at the model's insertion. The RE
  stream holds when the modem's early edge trails the ``clk`` pin by 272.8 ps at SS and 170.7 ps
  at FF, and ``res_tready`` by 240.7 and 156.5 ps, as in 1.2.

Against release 1.2
-------------------

- LEF: the same size and the same 173 pins with the same shapes. The obstructions are the same
  on every layer but M3 and M4, where they grow by 29.95 and 62.30 um2 (0.05 um2 of M3 goes)
  along the new wires, inside 23,499 and 23,336 um2 that 1.2 already obstructs.
- Liberty: the same arcs and tables. At FF no value moves by more than 0.3 ps. At SS the RE
  inputs' setup and hold and ``re_tready``'s clock-to-output move by up to 0.61 ps, and the
  minimum period rises from 696.7 to 704.1 ps, the clock period less the worst internal slack
  that the view writer reads on the delivered SPEF (+4.9 ps, 1.2: +12.3 ps; sign-off's own
  extraction reads +14.9 ps on 1.3).

Not run: the views in the modem's own top.
