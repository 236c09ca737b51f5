Timing 2: release 1.3's layout at 625 ps
========================================

Release 2.0 clocks the block at 625 ps. Before any change, release 1.3's routed database
(``25ac68e``, the layout of ``signoff-06``) was timed with the period of ``func.sdc`` set to
625 ps and nothing else changed, one corner loaded in each session, on the flow's own
extraction (``centaury_prs.spef`` of the final stage). ``flow/timing_classes.py`` sorted every
endpoint under +10 ps at SS into the design's timing classes. Nothing was rebuilt.

Setup at SS reads -79.1 ps, with 4,671 endpoints failing and a total of -215.2 ns. Hold at FF
does not depend on the period and stays as released (+7.6 ps, no failing endpoint). Every class
fails by 60 to 80 ps. The flow of 1.3 had repaired each one to its own goal of +14 ps at 709
ps, so the layout shows how far each path stood from 625 ps, not how far the flow could take it.

=====================================  ========  =========  =====  =====  =====
Class at SS, 625 ps                    Failing   Worst ps   Cell   Wire   Setup
=====================================  ========  =========  =====  =====  =====
Parser and contexts                         602      -79.1    84%     7%     9%
Detector                                    176      -78.9    94%     1%     5%
Sequencer, sequence and descrambler         453      -78.7    91%     4%     5%
Twiddle products                          1,139      -75.5    95%     1%     5%
Twiddle sums and rounding                   249      -71.7    95%     1%     5%
Clock gate enables                           44      -71.0    81%     3%    16%
Butterflies, halving, saturation            386      -70.3    92%     1%     6%
Combiner read-modify-write                  320      -69.8    92%     2%     6%
Accumulator read-add-write                  261      -69.5    90%     3%     7%
Bank and ping-pong selects                  395      -69.1    94%     0%     5%
Twiddle saturation                          218      -69.0    91%     1%     8%
Power                                        92      -68.8    95%     0%     5%
Twiddle address and table                   186      -67.0    94%     1%     6%
Ports                                       150      -61.2    84%     3%    13%
=====================================  ========  =========  =====  =====  =====

Cell, wire and setup are shares of the worst path of each class inside the block: cell time
includes the drive of each wire's load, wire time is the wire's own delay, and setup is the
capture register's setup time. The port paths also spend their budget outside (285 to 390 ps).
Wires take at most 7% of any worst path, so the strip's length is not what limits the clock:
logic depth and cell speed are. The worst paths of the three control classes start at
registers that fan out widely (``u_ingress.entry``, ``reset_back``, ``ready_sampled``) and end
at wide context or report registers.

Trial layouts at 625 ps
-----------------------

The same RTL was then taken through the whole flow at 625 ps (synthesis reads
``flow.sdc``). Synthesis estimated a miss of 29 ps at medium effort, on a twiddle product, and
met the clock with 2 ps in hand at high effort, which the flow now uses. Placement closed with
+4.3 ps (medium) and +15.3 ps (high) with ideal clocks, well within the 5% of the period that
the plan asks of placed timing. Every class then closed through routing: the flow's final
layouts read between +0.4 and +7 ps at SS on their own extraction with the sign-off
constraints, and the first one read +4.8 ps in sign-off's ``slack`` check.

Budgets at 625 ps
-----------------

The plan's timing budget (``doc/plan.rst``) gives each class its share of 625 ps. Every class
was closed by the flow: synthesis at high effort, flavour and size in repair, placement, and for
the ports the tree. No stage was added to the fixed-latency path, which stays at 32 cycles. The
only RTL change for timing is outside that path: the Gold generator selects the power of x2 a
cycle ahead of its jump, because that selection came late from the sequencer and the jump's
XOR trees left the path within a few ps of the goal on every layout.

Not checked
-----------

- The 1.3 layout was timed on the flow's extraction only. Sign-off's extraction of 1.3 reads
  about 10 ps more slack on its worst path, so every figure above is a few ps pessimistic.
- Hold was read only at FF and only in the functional mode.
