Power 2: clock gates on idle registers, ring delay lines and leaf buffers
========================================================================

The breakdown of release 1.0 (``power-01``) found about 4,000 registers that change in under
1% of the workload's cycles and still take 1 to 1.7 uW each at their clock pins, and 1,872
shift-register stages in the transform's delay lines of 16, 8 and 4 samples that clock every
sample once per stage. The levers went in three runs, each through the whole flow (under
two minutes) and the flow's power estimate on its own netlist's workload activity.

Changes
-------

- ``a1``: the 24 field groups of the TRP contexts (three beats of eight TRPs) and the run
  select copies load behind gates of their own, with no hold path. The delay lines of 16,
  8 and 4 samples are rings of ``LENGTH - 1`` words, each written through its own gate in
  one cycle of ``LENGTH - 1``, and an output register that takes each word in the cycle it
  is written again. Latency and function are unchanged.
- ``a2``: the context field registers take a copy of the head that moves only on context
  beats, so that the RE stream no longer toggles their inputs and the buffers in front of
  them. The combine buffer's read address and write address and data registers load only
  for an access of their macro port (16 gates), the two ingress entries only when loaded,
  and the sequencer's slot context, profile counts and drain descriptors only when a slot
  opens or a TRP is cleared (11 gates).
- ``a3``: the clock tree is built of ``BUFx8`` and ``BUFx4`` without ``BUFx12f``. In ``a2``
  the 253 ``BUFx12f`` took 1.44 of the tree's 2.50 mW of internal power while driving leaf
  loads that the smaller buffers drive within the slew limit.

Every gate is a ``prs_clock_gate`` with its test enable on ``scan_en``, 107 in all. The
gates' enables are timed at SS with the gate's own early clock; the worst, a context group
gate, had 113.7 ps of slack in ``a1``.

Results
-------

Flow estimate at TT on the final layout of each run, in mW, with the flow's own final timing:

=====  ==========  ==========  =====  ==========  ===========  ===========
Run    Registers   Clock tree  Logic  Std cells   Setup, SS    Hold, FF
=====  ==========  ==========  =====  ==========  ===========  ===========
1.0    24.61       8.28        13.68  46.56       +1.8 ps      +7.2 ps
a1     20.42       7.28        14.84  42.54       +7.4 ps      +7.0 ps
a2     17.75       6.94        14.77  39.46       +12.4 ps     +6.9 ps
a3     17.75       6.60        14.83  39.18       +16.2 ps     +7.1 ps
=====  ==========  ==========  =====  ==========  ===========  ===========

Sign-off's power check on the ``a2`` layout gave 223.23 mW, 185.55 mW of it in the macros, so
37.67 mW in the standard cells against the flow's 39.46 mW (the flow reads 4.7% high, 4.1%
on 1.0). By sign-off's groups the registers went from 23.91 to 17.18 mW, the tree from 8.10
to 6.80 mW, and logic from 12.70 to 13.69 mW.

In ``a1`` the context registers fell from 2.63 to 0.30 mW and the ring delay lines from 3.02
to 1.17 mW. Logic rose by 1.16 mW, most of it in buffers (``BUFx2``, ``BUFx3``) that now
carry the head of the stream to 1,536 register inputs and each ring's input to its 15, 7 or
3 words, and in the rings' read multiplexers. Logic stayed at 14.8 mW in ``a2`` and
``a3``. Hold repair doubled its ``HB1xp67`` cells to 4,270 in ``a1``, for 0.04 mW.

The SLVT share rose from 25.8% to 27.3% in ``a1`` and was 26.7% in ``a3``, over 1.0's
figure. The recovery stage of ``power-03`` takes it back.

Checks on ``a2``: the twelve bench runs, coverage and mutants (27 of 30 and 20 of 20,
``tb/README.rst``), equivalence of the final netlist with the RTL, scan shift through the
16 chains, the reset runs with the clock gate check on all 107 gates, and the latency,
fanout, clock and floorplan reports. Port registers stayed within -13.7 to +16.1 ps of the
mean arrival at SS in ``a2`` and -10.1 to +14.7 ps in ``a3``. Clock insertion rose from
359-380 ps (``a2``) to 372-404 ps (``a3``) at the tree stage.

Not taken: gates on the Gold generator's free-running pipeline and on the egress data
(``power-01``), and a change of the tree's sink clusters, for which no cause was found in
the reports that a setting would mend.
