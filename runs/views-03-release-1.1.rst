Hand-off views 3: renewed for release 1.1, and the models' input hold
====================================================================

Release 1.0's read-back (``views-02``) found the RE inputs and ``res_tready`` needing 7 to 15
ps more hold in the Liberty models than in flat timing of the netlist and SPEF, with no cause
found. It was sought on the first clock-gated layout (``a1`` of ``power-02``), and then
every view was renewed on the release 1.1 layout.

Cause of the difference
-----------------------

Each candidate was run on its own:

================================  ==========================================================
Candidate                         Result
================================  ==========================================================
5% derates                        Every input's model arc equals the block alone to 0.01 ps at
                                  both corners. The checks carry the derates; the clock tree
                                  paths and clock-to-output arcs are written without them.
Clock uncertainty                 Moves only the minimum period. Ruled out.
Input and clock slews             The tables cover them to 0.01 ps. Ruled out.
Reconvergence credit              None on any of the 154 input hold paths. Ruled out.
The small top's clocking          Explains the rest, below.
================================  ==========================================================

Stepping flat timing of the delivered files toward the small top's conditions closed the gap
(``a1``, input hold slack in ps):

=================================  =========  ===============  =========  ===============
Run                                RE in, SS  res_tready, SS   RE in, FF  res_tready, FF
=================================  =========  ===============  =========  ===============
Flat as delivered                  82.6       63.5             20.1       19.8
Without the BUFx2 on ``clk``       87.2       68.1             22.0       21.7
Data edges of the top's registers  86.4       72.3             22.0       22.8
Launch at the model's insertion    89.7       75.6             22.3       23.1
Model under the small top          89.6       75.6             22.3       23.1
=================================  =========  ===============  =========  ===============

So the models are right. The difference came from the SDC's ``BUFx2`` driver on ``clk`` in
flat timing (4.6 ps at SS), the data edges (up to 4.2 ps) and the launch edge (3.3 ps). The
writer needs no change, and the integration notes drop the 15 ps of extra advance. The
read-back itself was wrong in one place: it derated only the top's registers, on the
assumption that the model carried its own derates, but the model's clock-to-output arcs are
written without them. ``flow/views_read.tcl`` now derates every cell of the top, the model
included, which moved the output groups by 12 to 25 ps and agreed with flat timing at the
top's loads within 0.4 ps.

Renewed views
-------------

``make views`` and ``make views_read`` ran on the layout of ``bf3d9ee``, after ``make
reports`` had renewed ``latency.txt`` (32 stages, pass) and ``fanout.txt`` (no register above
24 loads). The abstract carries all 121 M7 straps of each supply as pins, and KLayout found
the GDS of the LEF's size with all 171 signal pins labelled and the 20 SRAMs empty, as in
``views-02``.

Flat timing of the delivered netlist, SPEF and SDC, worst slack in ps:

=================  ========  ========  ========  ========
Group              SS setup  SS hold   FF setup  FF hold
=================  ========  ========  ========  ========
whole design       +13.9     +30.0     +163.8    +10.4
RE inputs          +111.3    +69.6     +263.7    +19.7
``re_tready``      +102.4    +146.7    +242.2    +63.6
result outputs     +58.1     +68.7     +181.4    +39.4
``res_tready``     +24.3     +55.2     +163.8    +25.8
=================  ========  ========  ========  ========

The model figures that changed against 1.0 (smallest slew and load):

==========================================  ==============  ==============
Figure                                      1.0, SS / FF    1.1, SS / FF
==========================================  ==============  ==============
Clock tree insertion, min to max            283-331 / 172-  294-361 / 174-
                                            201 ps          215 ps
``clk`` to ``res_tvalid``                   416 / 243 ps    431 / 247 ps
Hold at ``re_tvalid``                       105 / 101 ps    207 / 140 ps
Least advance of the pin, RE inputs         153 / 129 ps    214 / 153 ps
Least advance of the pin, ``res_tready``    208 / 141 ps    230 / 147 ps
Minimum period                              707.2 / 414.3   695.1 / 420.5
==========================================  ==============  ==============

The tree of ``BUFx8`` and ``BUFx4`` behind 107 gates has about 60 ps more insertion at SS
than 1.0's, so the pins need more hold. A modem tree balanced to the model's insertion still
gives 49 ps (SS) and 13 ps (FF) more advance than the worst input needs, under a 5% early
derate. Under the small top, with every cell derated, the result outputs' register-to-register
hold at FF reads +0.2 ps with x1 registers at 0.5 fF, which is the modem's concern.

Not checked: the views in the modem's own top, real SRAM layouts, and the shift mode in
the models.
