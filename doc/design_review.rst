Design review
=============

The plan was reviewed three times from the requirements and the plan alone, by working
concrete cases through it, the third time for the clock gates and ring delay lines of
release 1.1. Each row gives the failing case that was shown, its
severity, the fix now in the plan and the test or run that covers it. Bench runs are
named by their case (``tests/cases/NAME``). No requirement was eased.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - LTE PRS at 6 RB needs ``c(208)`` for RE 0 of every symbol, but the generator
       started each symbol at step 1,600. NR indexes from point A and has the same gap.
     - high
     - ``seq_offset`` in each context; x1 and x2 advanced by jump matrices, one
       symbol ahead, so no stall inside a slot.
     - bench ``lte`` (6, 15, 25 RB) and ``nr`` (comb 2 to 12, large start PRB)
   * - R2
     - A reset after symbol 1 of a slot left partial sums in the combine buffer, and
       the next slot added to them. At power-up every word is unknown.
     - high
     - After every reset all eight combine-buffer banks are zeroed before
       ``re_tready`` rises. Windows start empty, so the accumulator needs no pass
       (row A1).
     - bench ``reset``, with a beat offered in the first cycle ``re_tready`` allows
   * - R3
     - After column 2 both lanes need a rotation in the same cycle, 764 rotations in
       512 cycles, which one multiplier cannot give.
     - high
     - Two complex multipliers and two ROM reads at each of the four positions.
     - bench ``random`` and ``extremes`` (impulse and random profiles); first
       synthesis count
   * - R4
     - With a registered ``res_tready`` a word taken at edge 1 is still on the pins
       at edge 2 and is taken twice.
     - high
     - ``res_tready`` drives the output registers' load enable directly (334 ps).
     - bench runs with ready high, toggling and random, with duplicate and
       stability assertions; port budget in sign-off timing
   * - R5
     - One register copy per column or bank still drives hundreds of loads, and a
       buffered 650-load tree settles in 150 ps, so placed timing never shows it.
     - high
     - Copies from the real load count, ``ceil(loads/24)``, kept through synthesis;
       cloning by load count after placement.
     - per-register fanout report on the routed database
   * - R6
     - A saturated lower-lane sample negated by column 1 or rotated by -j needs 17
       bits and wraps in the packed buffer word.
     - medium
     - Negation and trivial rotations are folded into the next column's add or
       subtract selection.
     - bench ``extremes``
   * - R7
     - With registered read data and write data, a write falls on the edge of the
       next read, and the latency table undercounted.
     - medium
     - Write data driven from the add and saturate directly; the bank is bits 7:6
       of the window offset; same-word bypass; latency recounted as 32 of 36.
     - bench ``windows`` (starts 1 and 383); bank conflict assertion; latency report
   * - R8
     - The plan assumed 600 ps of logic a cycle and a loose M8 pitch.
     - low
     - 560 ps of logic; M8 crossing positions stated in :doc:`integration` (row S4).
     - placed slack at the slow corner; sign-off ``ir`` with those sources
   * - R9
     - Clock gates closed during reset leave gated control registers unreset, so a
       false report can leave after reset.
     - high
     - The reset is ORed into every gate enable; the minimum reset length counts
       the gate.
     - ``make reset_x``, four-state simulation with the minimum reset and one
       measurement after it, in which an unknown gate enable gives no clock edge;
       ``make reset_random`` from random starts; gate-level simulation from all ones
   * - R10
     - With ``scan_en`` held at 1 in the flow, chain hops behind clock gates are
       unclocked there and get no hold repair.
     - medium
     - The flow's constraints leave ``scan_en`` free; only sign-off holds it.
     - ``check_setup`` in the flow; sign-off ``shift`` hold at the fast corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - TRP A (window start 255) and TRP B (window start 0) back to back put updates
       two cycles apart into bank 0, so A's write meets B's read on the single port.
       One TRP at window start 383 meets the same case after one idle cycle.
     - high
     - The later read goes ahead; the earlier update's word is held one cycle, written
       on the next edge and forwarded to any read of that word meanwhile.
     - bench ``windows``; exhaustive unit check of every pair of window starts and
       gaps of 0 to 3 cycles; single-port conflict assertion
   * - S2
     - A readout followed by a start for the same TRP: the start cleared the window
       before the readout read it, and bins still in the transform joined the new
       measurement.
     - high
     - A readout stalls the stream until every earlier profile is accumulated and
       the window is read. A start with ``clear`` only marks the window; the next
       profile of the TRP overwrites it.
     - bench ``order``; readout lead assertion in the accumulator
   * - S3
     - A context packet after a slot's last RE changed the shift and window of that
       slot while it was still being drained, and the settings of a waiting readout.
     - high
     - A slot takes its context at its first RE beat and carries shift and window
       with the profile. A readout reads the detector settings when it runs, and
       nothing behind it in the stream can change them first.
     - bench ``order``
   * - S4
     - A pitch rule alone allows M8 lines to miss the block or to cross it near one
       long edge, with about four times the strap drop.
     - medium
     - :doc:`integration` fixes the crossing positions of each supply with a
       tolerance, and the drop is analysed at the worst permitted offset.
     - sign-off ``ir`` with sources at the worst offset

Third review: clock gates and ring delay lines
----------------------------------------------

The review worked the ring's latency through for L = 4 (equal to a shift register of
four stages), reset, scan, a context packet followed at once by a start, the gates'
enable budget and the port registers' skew, and found these three faults in the text.
The RTL already had each fix, so the plan was corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Gating every combine-buffer port register by its access leaves a port's
       enable register at 1 after a write, so the macro writes again in every idle
       cycle.
     - medium
     - Only the address and data registers are gated. The port enables stay on the
       free clock and load 0 in a cycle without access.
     - bench, all runs; equivalence with the RTL
   * - T2
     - A one-hot ring select that steers a 34-bit read multiplexer drives 36 loads,
       over the limit of 24 for a control register.
     - medium
     - Two copies of the read select per line, one for each half of the word, with
       at most 17 multiplexer loads each. The write select drives only the gates and
       the copies.
     - ``make fanout_report``
   * - T3
     - A ring select without a reset can start with no bit or two bits set, so that no
       word or two words are written in a cycle.
     - medium
     - The selects are control registers with a reset to word 0.
     - ``make reset_x`` and ``make reset_random``

Release 1.3: reconfigured flag
------------------------------

The flag was worked through every order in which a context packet can meet the slots,
starts, readouts and resets of its TRP. Each row gives a design that reads the rule in a
plausible way and reports the wrong flag, and what the specification and the RTL do
instead. Each case has readouts in the ``count`` run (``+ready=toggle``) that expect the
flag at 1, so release 1.2's RTL, which reports bit 5 as 0, fails that run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A context packet after a start with ``clear`` and before the first slot. A flag
       set by every context packet of the measurement marks a window whose profiles all
       share one context.
     - medium
     - The flag is armed only once a slot of the measurement has been accepted (the
       sequencer's ``fresh`` flag is low).
     - bench ``count``, TRP 0
   * - C2
     - A context packet between two symbols of the first slot. A flag armed when the
       first profile reaches the window misses it, although the first slot keeps the old
       context and the second takes the new one.
     - high
     - A slot is accepted with its first RE beat, when it takes its context, and
       ``fresh`` falls at that beat.
     - bench ``count``, TRP 1; ``order``
   * - C3
     - A context packet between two slots, with a new window start or shift. Release 1.2
       adds both profiles into the same bins and gives the positioning DSP no sign of it.
     - high
     - The ``reconfigured`` bit, word 0 bit 5. A packet that repeats the stored values
       sets it too, because nothing compares contexts.
     - bench ``count``, TRP 0 and 2; ``order``, ``random``, ``saturation``
   * - C4
     - A context packet for another TRP. A flag kept for the TRP in progress, or taken from
       bits 2:0 of every beat of the packet, marks the wrong TRP, because beats 1 and 2
       carry ``frame_slots`` and symbol entries there.
     - medium
     - One flag per TRP, set from beat 0 alone, whether or not the TRP's slots are
       running.
     - bench ``count``, TRP 3 and 4 (beat 1 of TRP 4's context carries 3 in bits 2:0)
   * - C5
     - A context packet after a start without ``clear``. Clearing the flag or the armed
       state at every start drops a change within one measurement.
     - medium
     - Only a start with ``clear`` clears them, as it zeroes the profile count.
     - bench ``count``, TRP 5
   * - C6
     - A start with ``clear`` while the old slot's profile is still in the transform,
       then a context packet. A flag armed by a profile reaching the window would be
       armed by the old profile and mark the new, clean measurement.
     - medium
     - Stream order. The start sets ``fresh`` as it zeroes the count, which holds the
       flag at 0 until a slot accepted after the start clears ``fresh``.
     - bench ``count``, TRP 7
   * - C7
     - Reset next to a set flag, and a context packet in the first cycle after reset. The
       flags are added in metal on spare flops, which have no reset pin, so a flag without
       a reset term would survive into the next measurement.
     - high
     - A synchronous reset in the logic in front of each flag and of the detector's
       copy. ``fresh`` is set by reset, so a context packet before the first slot after
       reset finds the flag unarmed.
     - bench ``count``, TRP 6: a report with the flag, a reset with settle, a readout in
       the first cycle; a second reset, a context packet in its first cycle, discarded RE
       beats and a start without ``clear``
   * - C8
     - The result stream stalled. A report waits on ``res_tready`` low while the packet
       behind its readout is accepted. A word 0 built from the sequencer's live flag would
       change with a context packet or a start with ``clear`` of the same TRP.
     - medium
     - The detector copies the flag at ``ro_start`` and holds it until the next readout,
       which waits for the report to leave.
     - bench ``count`` with ``+ready=toggle``: the readout of TRP 7 (flag 1) followed by
       a start with ``clear``, and of TRP 6 (flag 0) followed by a context packet
   * - C9
     - A one-beat context packet in the cycle before a start with ``clear``, or directly
       before a readout. The flag's set reaches it a cycle late, because the spare gates
       cannot decode the packet and set a flag in one period. A clear taken at once would
       then meet the late set at the same edge, where the order of the two terms in the
       RTL decides and not the stream, and a readout that samples the flag too early
       would miss the set.
     - medium
     - The flag is held at 0 while ``fresh`` is high, so a set that lands after a start
       with ``clear`` lasts one cycle. The delayed set reads ``fresh`` as its own beat
       left it. ``ro_start`` follows the readout beat by at least two cycles, so the set
       is in place with one cycle to spare.
     - bench ``count``, TRP 2: one-beat context packets directly before and after a start
       with ``clear``, and directly before a readout that waits for nothing (its flag is
       sampled three cycles after the packet's beat)

In the RTL of release 1.3 word 0 is loaded into the result register at the same edge at
which the first packet behind the readout can be accepted. A design that builds word 0
from the live flag therefore also passes C8, and the detector's copy is what keeps the
report fixed if the egress ever loads word 0 later.

Release 2.0: the 1.6 GHz grade
------------------------------

The plan of the 625 ps grade was read against the limits and the budgets, and each change of
the release against the cases it can break. Rows D1 to D3 are the plan's own findings; the
rest follow the changes made.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The drop at 1.6 GHz counted twice: sign-off already takes the Liberty power at the
       SDC's period, and scaling its whole drop by 709/625 reads about 3.2% for a drop of
       2.8% and calls for grid work that is not needed.
     - medium
     - The bound is sign-off's drop times 1 + 0.134 s, with s the largest share of a sink's
       current that comes from the fixed macro figures (0.66, factor 1.089).
     - ``make ir_bound`` on ``signoff-07`` (2.60% VDD, 2.57% VSS); planted fault
       ``ir_bound_over``
   * - D2
     - The bars of the port-register skew and of the RE inputs' hold cited figures measured
       unlike the 1.1 ones (1.0's report, the views' advance).
     - low
     - Port registers within 10 ps of the mean by the clock report; hold need at the pins by
       flat timing at FF against 1.1's 148.6 ps.
     - ``make clock_report`` (-6.1 to -2.4 ps at SS); ``make input_hold_report`` (open at
       160.4 ps, ``signoff/pending``)
   * - D3
     - Four stages added bring the latency to 36, the readout wait's last cycle of reserve,
       and neither a bench assertion nor a thirteenth run can be added.
     - high
     - The hazard check is an RTL assertion in the accumulator: every read request of a
       readout trails the window's last update by eight cycles or more. No stage was added;
       the latency stays 32.
     - bench ``workload`` reaches the closest spacing (10 cycles; 6 at 36 stages); planted
       fault ``latency_over_reserve`` (37 stages) fails it
   * - D4
     - The Gold jump's power selected late from the sequencer: a register ahead of the jump
       would give the jump a stale power if the selection changed in the cycle before a
       symbol takes the jumped state.
     - medium
     - The selection changes only at events, and c_init settles four cycles after any
       event, so ``ready`` rises after the selected power has settled.
     - bench (all twelve runs, bit-exact reports); gate-level simulation; equivalence
   * - D5
     - ``re_tready``'s rules at 625 ps: a ready path too long for the period would need a
       registered ready and new rules for the source.
     - low
     - None needed: the ingress is unchanged, ``re_tready`` stays a register with 285 ps of
       its 625 ps inside the block, and the interface's rules stand.
     - sign-off ``slack`` (``re_tready`` output path); bench ``+ready=random``
   * - D6
     - Readout and ``reconfigured`` orders: a change of latency moves when a readout's last
       profile lands against the flag's clear.
     - low
     - None needed: the fixed latency and the readout wait are unchanged.
     - bench ``count`` and ``order``; ``tests/check_report_changes.py``
   * - D7
     - Port registers clocked away from the mean give up their budgets at 625 ps, and the
       tree builder left whole leaves 10 to 18 ps off at the strip's ends.
     - medium
     - The ECO round sizes and flavours the port registers' leaf buffers on the routed tree,
       aiming 5 ps before the mean.
     - ``make clock_report``; sign-off ``clocks``

Changes to the plan
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Case
     - Severity
     - Change
     - Covered by
   * - A1
     - Zeroing the accumulator after reset (256 cycles) and at every start would
       stall the stream, and a zeroing pass at a start would race profiles in flight.
     - medium
     - Each TRP has a flag, set at reset and at a start with ``clear``, which makes
       the TRP's next profile write its bins instead of adding. The accumulator has no
       zeroing pass, and an empty window reports zeros.
     - bench ``windows`` (early readout), ``order`` and ``reset``
   * - A2
     - The plan's chain of one fixed matrix per offset bit, computed one symbol
       ahead, costs about 5,000 cells and a second symbol of look-ahead for 6-cycle
       symbols.
     - low
     - The jump polynomial is computed once per context or start (9 cycles of stall,
       allowed up to 16), and each symbol's state is one product with it.
     - front-end unit runs against a bit-serial generator; bench ``lte`` and ``nr``

Release 2.1: the clock distribution
-----------------------------------

The plan of release 2.1 (a clock distribution designed for the strip, scan chains stitched
again on the built tree, and the hold padding that this saves) was reviewed against the
specification's budgets, release 2.0's records and the kit's SS clock cells.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Case
     - Severity
     - Fix
     - Covered by
   * - E1
     - An absolute arrival bar of 330 ps at the strip's limit: the east end lies 327 um from
       ``clk``, and a repeated trunk on the M5 values that the tree step estimates with puts
       the latest gated east register near 338 ps.
     - high
     - The bars are relative to 2.0 by the same report: the mean at SS at least 30 ps and the
       latest at least 40 ps below 2.0's, and the spread no larger.
     - ``make clock_report`` (all sinks) on 2.0's and 2.1's routed databases at SS and FF
   * - E2
     - Hold buffers read from the worst hold endpoints, which are worst because they carry no
       buffer; a bar of half the count can fail with every hop across leaves mended.
     - medium
     - 2.0's buffers are counted by what they pad, and the bar is 2.0's count less the
       buffers on scan hops across leaves.
     - ``make hold_buffers_report`` on both routed databases (runs ``clock-01``, ``release-2.1``)
   * - E3
     - A standard-cell power goal below 2.0's without a budget: hold buffers cost about
       0.02 uW each, and the leaf levels are set by the clock pins that 2.1 keeps.
     - medium
     - The goal stays at 43.1 mW, and the tree's power by level is reported against 2.0's.
       The SLVT tree of 2.1 reads 43.69 mW, open in ``signoff/pending`` after four attempts
       (runs ``clock-02`` and ``power-04``).
     - sign-off ``power`` on the release run; ``make tree_report`` with sign-off's instance power
   * - E4
     - The clock and input hold reports stop without a SPEF, which only the final stage
       writes, so the plan's judgement at the tree and global route cannot be made.
     - medium
     - At those stages the reports estimate parasitics from placement and mark their figures
       as estimates; without either they fail.
     - ``make stage_reports``; planted fault ``clock_report_without_parasitics``
   * - E5
     - A baseline from the timing models (insertion at the smallest input slew, without the
       SDC's driving cells) against a bar read by the clock report.
     - low
     - The baseline is the clock report's all-sinks row on 2.0's routed database.
     - ``make clock_report`` on both routed databases, in the README's comparison
