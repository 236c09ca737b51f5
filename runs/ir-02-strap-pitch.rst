Static drop 2: M7 strap pitch and macro straps
==============================================

Run ``ir-01`` left the drop at 6.27% on VDD and 7.57% on VSS, from two causes: M7 straps
10.8 um apart for each net that carry every column's current up to 27 um to the modem's M8
feeds, and macro supply bars that reach the grid through one V4 and one M5 strap. The grid
script now draws both differently:

- M7 straps at the layer's largest width (0.544 um) every 2.7 um for each net, four times
  the copper of the first grid. M7 carried 19 mm of signal wire in the routed design of
  ``ir-01``, against 63 mm on M5 and M6, so the straps cost little routing.
- A macro grid of M5 straps 0.12 um wide every 1.08 um for each net over every macro, with
  vias to each M4 bar they cross and to the core's M6 straps above.

Two first drafts failed before the one kept. A macro grid with the same 2 um halo as the rows
cut the core's M5 straps exactly at the first row beside each macro, so those rails had no
via up (11 warnings from the grid generator). A macro grid with M6 straps of its own ended the
core's M6 straps inside M7 straps, where the generator then drew overlapping V6 arrays: 436
cut-spacing violations after detailed routing. The kept grid has a halo of 0 and no M6 of its
own, and routes with no violation.

The same two sign-off groups ran on the routed trial layout, with the feed points written
again from its DEF (242 on each net)::

    PASS  power        3 of 3 items passed, 472 s
    FAIL  ir           2 of 3 items passed, 641 s
            fail pending/*: nothing fails under the pending row centaury_prs:ir: remove the row
    drop/VDD: 2.5197 % (at most 3), 17.6 mV at u_fft.g_stage[2].u_commutator_in.u_lane1_line.g_single.u_sram.g_32x46.u_macro (164.704, 9.648)
    drop/VSS: 2.4576 % (at most 3), 17.2 mV at u_fft.g_stage[2].u_commutator_in.u_lane1_line.g_single.u_sram.g_32x46.u_macro (164.704, 8.88)

The row in ``signoff/pending`` was removed.

=======================  ==========  ==========  ==========
Figure                   ``ir-01``   ``ir-02``   Limit
=======================  ==========  ==========  ==========
VDD worst                43.9 mV     17.6 mV     21 mV
VSS worst                53.0 mV     17.2 mV     21 mV
VDD worst standard cell  28.7 mV     11.2 mV
VSS worst standard cell  34.5 mV     12.7 mV
power                    231.3 mW    230.3 mW
setup at the flow's end  +17.4 ps    +9.7 ps
=======================  ==========  ==========  ==========

The worst point is still the 32x46 pair of the transform, whose current enters one bar
at one point. The macro figures rest on the requirements' fixed macro powers added to the
kit's typical-only views, so they are estimates. Setup at the end of the flow lost 8 ps,
which the whole sign-off run judges with extracted parasitics.
