Timing 3: port registers and the RE inputs' hold at 625 ps
==========================================================

Release 2.0 holds every port register within 10 ps of the mean register arrival at SS (clock
report), and the hold that the RE inputs need at their pins at FF to release 1.1's 148.6 ps
(``flow/report_input_hold.tcl``, flat timing with the input delay at 0 from ``clk`` itself and
no hold uncertainty; it reads 148.6 ps on 1.1's layout and 157.7 ps on 1.3's, as run
``timing-01`` did). These records cover the flow runs of one session on the 625 ps layout, each
from the same RTL, judged with the flow's own extraction and the sign-off constraints.

Port registers
--------------

The first layout at 625 ps left the west port registers -5.9 to +15.6 ps and the east ones
-17.6 to -8.7 ps from the mean at SS. The tree builder had set whole leaves at both ends a level
apart from the middle of the strip, which moving single registers could not mend: a first try
in the tree step moved 74 registers by the estimate of placed wires, and the routed tree then
read 15 to 25 ps away from that estimate. A second try in the ECO round moved registers to
leaves near the mean within 30 um, but 127 of them found no such leaf.

The ECO round now works on whole leaves of the routed tree, on extracted wires: for each leaf
that holds port registers off the aim, it tries every size and flavour of its buffer and keeps
the one that brings them nearest, and only then moves a register that is still off. The aim is
5 ps before the mean, which gives the output registers and the hold of ``res_tready`` a few ps
that their budgets lack at 625 ps. The output registers are then sized and flavoured for the
smaller of their launch setup and capture hold slack.

==========================  ===================  ===================
Port registers at SS        first layout         with the ECO step
==========================  ===================  ===================
West                        -5.9 to +15.6 ps     -6.6 to -0.7 ps
East                        -17.6 to -8.7 ps     -7.6 to -1.3 ps
Leaf buffers changed        0                    20
==========================  ===================  ===================

Hold of the RE inputs at the pins
---------------------------------

The need is the capture register's late clock and hold time, less the input's shortest path,
so it falls with padding on the input path or with an earlier clock at the input registers.
Both cost setup on the same inputs, whose budget at 625 ps leaves 320 ps inside the block.
Their paths already hold an input buffer and hold cells of 150 to 230 ps at SS, the delay
cells take about 2.5 times their FF delay at SS, and the clock's 5% derate on an insertion of
about 340 ps takes some 50 ps of setup between the reference register and the capture.

=================================================  ===========  ===================
Attempt                                            Need, FF     RE input setup, SS
=================================================  ===========  ===================
Flow's own hold target 10 ps over the budget       139.7 ps     -6.6 ps
Flow's own hold target 5 ps over the budget        151.6 ps     -1.6 ps
  (second layout)                                  152.3 ps     +2.0 ps
ECO round pads each input over 144 ps              143.2 ps     -24.1 ps
Same, a cell taken out again if setup falls        153.1 ps     -23.5 ps
No target, ECO hold margin 8 ps (kept)             160.4 ps     +39.9 ps
=================================================  ===========  ===================

The padding in the ECO round judged setup on wires that the new cells did not have yet, so
the routed cells cost 50 ps where the session saw under 20. The earlier clock is bounded by the
port-register bar: the west registers already sit 1 to 7 ps before the mean. No attempt met the
bar without breaking setup, so the bar stays open in ``signoff/pending`` with its best figure
from the release layout, and the flow keeps the setup of the inputs.

Not checked
-----------

- The figures are the flow's extraction; sign-off's extraction reads setup a few ps higher.
- A shallower tree to the west registers, which would lower the need without costing setup,
  was not tried.
