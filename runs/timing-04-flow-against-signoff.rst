Timing 4: the flow's slack against sign-off's on the 2.0 layout
================================================================

Release 1.3's transform path moved by 2.6 ps between two layouts whose nets there were the same,
and the metal-only stage's own extraction read 10 ps under sign-off's. At 625 ps the margins are
thinner, so the 2.0 layout (``1f031b4``, the layout of ``signoff-07``) was timed twice at SS with
the sign-off constraints: once on the flow's extraction (``build/flow/final``) and once on
sign-off's own SS parasitics of the recorded run, each in a session of its own with one corner
loaded. ``flow/timing_classes.py`` sorted the endpoints by class. The session on sign-off's
parasitics reads the worst path at +11.4 ps, as the run's ``slack`` check does (+11.5 ps).

Gap on the worst 100 endpoints
------------------------------

The worst 100 endpoints by sign-off's slack, with sign-off's slack less the flow's:

=====================================  =========  ===============================
Class                                  Endpoints  Gap, min / median / max
=====================================  =========  ===============================
Ports (result stream)                         31  -1.9 / -1.6 / +3.8 ps
Twiddle products                              31  +2.0 / +3.3 / +6.5 ps
Butterflies, halving, saturation              10  -0.8 / +0.3 / +3.0 ps
Twiddle sums and rounding                      7  +2.7 / +3.1 / +4.2 ps
Combiner read-modify-write                     5  -2.0 / +2.6 / +4.0 ps
Sequencer, sequence and descrambler            4  +2.9 / +4.0 / +4.9 ps
Power                                          4  +1.7 / +4.5 / +5.9 ps
Detector                                       3  +2.6 / +2.8 / +2.9 ps
Parser and contexts                            2  +6.4 ps
Bank and ping-pong selects                     2  +3.4 / +3.5 / +3.5 ps
Twiddle saturation                             1  +1.2 ps
All                                          100  -2.0 / +2.9 / +6.5 ps
=====================================  =========  ===============================

The gap passes 5 ps on four endpoints, two twiddle products and two parser registers. On each
the wires' own delay is the same in both extractions (3.7 and 10.0 ps), the setup time the
same, and the cells of the path 6.2 to 6.7 ps faster on sign-off's parasitics, which carry less
capacitance on the data nets. The clock arrives 3 to 6 ps later at both ends, which cancels.
The first layout at 625 ps gave +1.7 to +6.4 ps on its worst 100 endpoints, all in sign-off's
favour. On this layout the port paths of the result stream read up to 2 ps worse at sign-off,
because sign-off takes another register near the mean as their reference; the two worst had
read 2.4 ps worse in the first whole run, and the ECO round now repairs ``res_tready``'s paths
against 10 ps more than the budget.

The flow's setup margin of 10 ps through global routing stays, and with the smallest gap of
-2 ps the flow's own +9 ps holds the +10 ps goal with the sign-off's reading in hand.

Endpoints near the goal
-----------------------

No endpoint lies under the +10 ps goal at sign-off. Endpoints within 10 ps above it (slack
from +10 to +20 ps) on sign-off's parasitics:

=====================================  =========  ==========
Class                                  Endpoints  Worst
=====================================  =========  ==========
Twiddle products                             155  +14.0 ps
Ports                                         41  +11.4 ps
Twiddle sums and rounding                     34  +17.3 ps
Power                                         21  +14.9 ps
Butterflies, halving, saturation              20  +14.4 ps
Sequencer, sequence and descrambler           14  +13.4 ps
Combiner read-modify-write                    11  +14.5 ps
Bank and ping-pong selects                     8  +18.2 ps
Accumulator read-add-write                     7  +18.9 ps
Parser and contexts                            5  +17.7 ps
Detector                                       4  +17.8 ps
Twiddle saturation                             3  +17.5 ps
All                                          323
=====================================  =========  ==========

The twiddle products hold half of them, as they did in 1.3's layout at 625 ps.

Not checked
-----------

- Only the slow corner and the functional mode were compared.
- The cause of the gap was read on the four endpoints over 5 ps, not on the whole set.
