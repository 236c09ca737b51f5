Interface
=========

Centaury-PRS has one clock, ``clk``, and one synchronous reset, ``rst_n``. REs and
configuration packets arrive on one AXI4-Stream and reports leave on another. This
page gives everything that can be seen at the ports. The arithmetic that produces
the reported figures is in :doc:`plan`, section Function.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - 1.6 GHz (625 ps) in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``re_tdata``
     - in
     - 64
     - two REs ``{Q1, I1, Q0, I0}``, 16-bit two's complement each, or a configuration word
   * - ``re_tuser``
     - in
     - 2
     - beat kind, see below
   * - ``re_tlast``
     - in
     - 1
     - last beat of a symbol or of a configuration packet
   * - ``re_tvalid``, ``re_tready``
     - in, out
     - 1
     - AXI4-Stream handshake of the RE stream
   * - ``res_tdata``
     - out
     - 64
     - report word
   * - ``res_tlast``
     - out
     - 1
     - last word of a report
   * - ``res_tvalid``, ``res_tready``
     - out, in
     - 1
     - AXI4-Stream handshake of the result stream
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable; held low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains; ``scan_out`` is low in the RTL, the chains are stitched at layout

A beat transfers on a rising edge of ``clk`` where ``re_tvalid`` and ``re_tready``
are both high. Every input is registered at the pin, and ``re_tready`` and
``res_tvalid`` come straight from registers. ``res_tready`` is the one input with
logic behind it, because it must decide in the same cycle whether the result
register loads the next word.

Beat kinds
----------

``re_tuser`` is the same on every beat of a packet or symbol.

.. list-table::
   :header-rows: 1

   * - ``re_tuser``
     - Kind
     - Length
   * - 0
     - RE beat
     - one symbol, ``re_tlast`` on its last beat
   * - 1
     - TRP context
     - 3 beats
   * - 2
     - start
     - 1 beat
   * - 3
     - readout
     - 1 beat

A packet ends at the beat with ``re_tlast`` high. Beats of a context packet beyond
the third are ignored, and a shorter packet updates only the fields of the beats it
carried. Start and readout act on their first beat and ignore later ones. Bits that no
field names are ignored, in every beat.

TRP context
~~~~~~~~~~~

Eight contexts are kept, one for each TRP. All fields are zero after reset.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
     - Meaning
   * - 0
     - 2:0
     - ``trp``
     - context written by this packet
   * - 0
     - 3
     - ``nr``
     - 1 for the NR sequence initialization, 0 for LTE
   * - 0
     - 15:4
     - ``n_id``
     - PRS sequence ID, 0 to 4095
   * - 0
     - 19:16
     - ``comb``
     - comb size K: 2, 4, 6 or 12
   * - 0
     - 23:20
     - ``symbols``
     - symbols per slot N, 1 to 12
   * - 0
     - 33:24
     - ``subcarriers``
     - PRS bandwidth in subcarriers, 24 to 512
   * - 0
     - 45:34
     - ``seq_offset``
     - QPSK symbols of the sequence skipped before RE 0 of every symbol, 0 to 4095
   * - 0
     - 55:46
     - ``window_start``
     - first transform bin of the 256-bin window, 0 to 1023
   * - 0
     - 59:56
     - ``shift``
     - right shift of the combined REs at the transform input, 0 to 15
   * - 1
     - 7:0
     - ``frame_slots``
     - slots per frame; the slot number wraps to 0 here
   * - 1
     - 14:8
     - ``noise_word``
     - noise bins are window offsets ``2*noise_word`` to ``2*noise_word + 63``, modulo 256
   * - 1
     - 23:16
     - ``factor``
     - threshold factor, unsigned with 4 integer and 4 fraction bits
   * - 1
     - 63:24
     - ``entry[0..4]``
     - symbol entries 0 to 4, entry i in bits ``24+8i+7 : 24+8i``
   * - 2
     - 55:0
     - ``entry[5..11]``
     - symbol entries 5 to 11, entry i in bits ``8(i-5)+7 : 8(i-5)``

Entry i describes symbol i of a slot: bits 3:0 are the
symbol index ``l`` (0 to 13) used in the sequence initialization and bits 7:4 are
the RE offset ``o`` (below ``comb``) of that symbol.

The configuration must satisfy these rules, and the behaviour is undefined
otherwise:

- ``subcarriers`` is a multiple of ``2*comb``, so that a symbol carries an even
  number of REs, and a symbol carries at least 12 REs.
- Two neighbouring entries have different offsets, so that a subcarrier is not
  updated by two symbols fewer than 12 cycles apart.
- Every entry's offset is below ``comb`` and ``frame_slots`` is at least 1.
- These rules concern entries 0 to N-1. Later entries are ignored.
- The ``slot`` field of a start is below ``frame_slots`` of its TRP, and
  ``frame_slots`` does not change while the TRP's slots run.
- Packets arrive only between symbols. A start, readout or context packet never
  falls between two RE beats of one symbol.

Start
~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``trp``
     - TRP of the slots that follow
   * - 3
     - ``clear``
     - 1 begins a new measurement: the TRP's window is emptied and its profile count is zeroed
   * - 15:8
     - ``slot``
     - slot number of the next slot (the subframe number for LTE)

RE beats after a start belong to slots of that TRP until the next start. Profiles
of slots accepted before a start with ``clear`` belong to the old measurement: they
do not count in the new profile count and do not end the window's empty state. RE beats
that arrive before the first start after reset are accepted and discarded.

Readout
~~~~~~~

Bits 2:0 name the TRP to report. The report covers exactly the profiles of the
slots that were accepted before the readout beat.

Slots and profiles
------------------

A slot is N symbols, where N is the ``symbols`` field of its TRP. A symbol is the
run of RE beats up to and including the beat with ``re_tlast``. RE m of a symbol,
counted from 0 with two REs a beat (RE 2b in bits 31:0 of beat b and RE 2b+1 in bits
63:32), lies on subcarrier ``comb*m + o`` of the PRS bandwidth, with ``o`` from the
symbol's entry. A symbol must carry exactly ``subcarriers/comb`` REs.

A slot takes the context of its TRP as it stands when its first RE beat is
accepted, and keeps it until its profile has been accumulated. A context packet
therefore changes only later slots, even for its own TRP. The slot number of the
slot is the ``slot`` field of the last start for the first slot of a run. A later
slot of the run takes the number of the slot before it plus one, or 0 where that sum
reaches the ``frame_slots`` of the context that the later slot takes.

A slot closes after its N-th symbol. A start or readout beat that arrives inside a
slot closes it early, and its profile is formed from the symbols received. Every
closed slot that holds at least one RE beat produces one delay profile, which is
added to the window of its TRP (see :doc:`plan`). The first profile of a TRP after
reset or after a start with ``clear`` replaces the window's contents rather than
adding to them.

Readout and report
------------------

A readout waits until every profile of a slot accepted before it has been added to
the window, then reads the window of the named TRP and sends a report of four words.
While it waits and reads, the beats behind the readout stay in the input, which takes at
most two of them and then holds ``re_tready`` low, so no later slot or packet can change
the window or the settings before they are read. The detector settings (``noise_word``
and ``factor``) are those of the context when the window is read. If the previous report
has not left yet, the readout also waits for it. With every bin of the window at zero,
``peak`` is 0 with the value 0.

A slot's profile leaves the combine buffer in 512 drain reads, one word a cycle. The
first comes 5 cycles after the edge that takes the beat that closes the slot (its last
RE beat, or a start or readout that closes it early), or in the cycle after the previous
drain's last read if that is later. The read of a readout's window begins at the latest
of these cycles:

- 3 cycles after the edge that takes the readout beat, with nothing ahead of it in the
  input;
- 2 cycles after the edge that takes the previous report's last word;
- 549 cycles after the last drain read of every earlier profile.

The window is read in 182 cycles, and ``res_tvalid`` rises with word 0 two cycles after
that. An idle readout therefore shows word 0 187 cycles after its beat, and a readout
right behind a slot on a free transform 1,249 cycles after the slot's closing beat.
``res_tvalid`` stays high from word 0 until word 3 is taken.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 2:0
     - TRP
   * - 0
     - 3
     - ``found``: some bin of the window exceeds the threshold
   * - 0
     - 4
     - ``empty``: no profile since reset or since the last start with ``clear``
   * - 0
     - 5
     - ``reconfigured``: a context packet for the TRP was accepted after the first slot
       of its current measurement (see below)
   * - 0
     - 15:8
     - ``first``: window offset of the first bin above the threshold, 0 when not found
   * - 0
     - 23:16
     - ``peak``: window offset of the largest bin, the lowest offset among equal values
   * - 0
     - 63:32
     - value of the peak bin
   * - 1
     - 31:0
     - noise floor: the truncated mean of the 64 noise bins
   * - 1
     - 63:32
     - threshold, saturated to 32 bits
   * - 2
     - 31:0
     - bin ``first - 1``
   * - 2
     - 63:32
     - bin ``first``
   * - 3
     - 31:0
     - bin ``first + 1``
   * - 3
     - 47:32
     - profiles added since reset or since the last start with ``clear``, saturating at 65535

All other bits are zero. ``res_tlast`` is high with word 3. A neighbour outside the
window (``first`` of 0 or 255) reads as zero, and so do the three bin fields when
``found`` is 0. An empty window reports every bin as zero, with ``found`` at 0.

A context packet changes only the later slots of its TRP, so one window can add up
profiles taken with two contexts, for example two window starts or shifts. The
``reconfigured`` flag marks such a window. The current measurement of a TRP is
everything since reset or since the last start with ``clear`` for that TRP, in stream
order. The flag is set when a context packet for the TRP is accepted after the first
slot of the current measurement has been accepted. A slot is accepted with its first RE
beat, which is when it takes its context, and a context packet belongs to the TRP in
bits 2:0 of its beat 0. A packet that repeats the stored values counts as a change.
Reset and a start with ``clear`` for the TRP clear the flag, as they zero the profile
count, and a readout leaves it as it is. A report carries the flag as it stands at the
readout beat. The outcome of each order is listed under Requests on one resource.

The result stream keeps to AXI4-Stream. Once ``res_tvalid`` is high it stays high,
with ``res_tdata`` and ``res_tlast`` unchanged, until the word is taken, and each
word is taken exactly once.

Flow control
------------

``re_tready`` is low in these cases only:

- during reset and the initialization that follows it (see below);
- at the first RE beat of a slot while both halves of the combine buffer are still
  held by earlier slots, which happens only when slots are shorter than the 512
  cycles that a profile takes to transform;
- during a readout, once the input holds the beats behind it, as above;
- for at most 16 cycles after a start or context beat, while the sequence state of
  the next symbol is prepared;
- for one cycle at any point, because ``re_tready`` comes from a register and the
  input holds two beats.

Slots of 1,024 REs sent back to back with no packet between them are taken with no
stall, and one profile leaves the transform every 512 cycles.

Reset
-----

``rst_n`` is sampled at every rising edge of ``clk``. It must be held low for at
least 6 consecutive rising edges, which covers the input register, the two stages
of the reset tree, the clock gates' latch and one edge of the gated clocks.
Reset returns every control register to its reset value: contexts to zero, every
window to empty, the sequencer to idle with no TRP selected, the result stream to
idle with ``res_tvalid`` low, and ``re_tready`` low.

The logic is in reset from the fourth rising edge that samples ``rst_n`` low. ``re_tready``
falls one edge earlier, so beats can still be taken at the first three edges that sample
``rst_n`` low, and those beats are discarded. A reset cuts a report that is leaving: words can
still be taken at the first four edges that sample ``rst_n`` low, and the rest of the report is
dropped without ``res_tlast``.

The SRAMs keep their contents through a reset. After ``rst_n`` is sampled high,
every word of the combine buffer is written with zero, which takes 128 cycles, and
``re_tready`` is high 131 cycles after the first rising edge that samples ``rst_n``
high (no later than 140 cycles is the guaranteed figure). A beat offered in the first cycle that ``re_tready`` is high
is taken. The accumulator needs no initialization, because every window starts
empty after reset and its first profile replaces every bin without using the old
values.

Scan
----

The 16 chains start at ``scan_in`` and end at ``scan_out`` on the west edge. While
``scan_en`` is high, every scan flop takes its chain input at each rising edge and the
clock gates are open, at 10 ns. ``scan_out`` of a chain is inverted once for every
inverting flop on it, because the kit's scan flop has an inverted output only. The
chain order and lengths are those of the final netlist.

``scan_en`` must change at least 1.25 ns (two functional periods) before the next
rising edge of ``clk``, which a change on the falling edge of the shift clock meets.
The layout flow times paths from ``scan_en`` over two functional periods on that
basis, and the scan shift simulation checks the rule at every change.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two REs of a beat in one combine-buffer half
     - They never share a bank: the bank is bits 2:1 of the subcarrier, and the two
       REs are ``comb`` subcarriers apart.
   * - Combiner write and drain read of one half
     - Never at once: the filling half and the draining half are different macros.
   * - Two accumulator updates two cycles apart in one bank (possible only across
       two profiles)
     - The later update reads as planned, the earlier one's write is held for one
       cycle, and any update that reads the word meanwhile is given the held word.
   * - Two updates of one accumulator word one, two or three cycles apart (bins
       511 and 512 at window start 383, bins 255 and 256 at window start 1)
     - The later update adds to the word that the earlier one wrote.
   * - Readout against accumulation
     - The readout waits for every earlier profile, and later slots wait for the
       readout.
   * - Start with ``clear`` while earlier profiles of the same TRP are in flight
     - They are added to the old window, which the next profile of the TRP then
       replaces. A readout between them waits for them as above.
   * - Context packet for a TRP whose slot is in progress
     - Taken at once, used from the TRP's next slot on. It sets ``reconfigured``.
   * - Readout while a report is still leaving
     - The readout waits.

The ``reconfigured`` flag of one TRP meets context packets, starts, slots, readouts and
reset in these orders. Each outcome follows from the rule under Readout and report.

.. list-table::
   :header-rows: 1

   * - Order in the stream
     - ``reconfigured`` in the next report of the TRP
   * - Context packet after reset or after a start with ``clear`` for the TRP, before
       the measurement's first slot
     - 0. The slot takes the new context, so every profile of the window has the same.
   * - Context packet between two symbols of the measurement's first slot
     - 1. The slot keeps the context that it took at its first RE beat, and later slots
       take the new one.
   * - Context packet between two slots of the TRP
     - 1, also when the packet repeats the stored values.
   * - Context packet for another TRP
     - Unchanged. The packet sets the flag of the TRP in its beat 0 alone, whether or not
       that TRP's slots are running, and bits 2:0 of its other beats name no TRP.
   * - Start without ``clear`` for the TRP, then a context packet
     - 1 once any slot of the measurement has been accepted, before the start or after
       it. A start without ``clear`` leaves the flag as it is.
   * - Start with ``clear`` while profiles of older slots are still in flight, then a
       context packet before the next slot
     - 0. The profiles in flight belong to the old measurement and do not count as its
       first slot.
   * - Readout
     - Unchanged. Two readouts with nothing between them report the same flag.
   * - Context packet in the cycle before a start with ``clear`` or a readout of the
       same TRP
     - Stream order holds at any spacing: the start clears the flag, and the readout
       reports it.
   * - Flag set, then reset, then a readout
     - 0, with ``empty`` at 1. A context packet taken in the first cycle after reset
       finds no slot and leaves the flag at 0, and so do RE beats before the first start.
   * - Context packet or start with ``clear`` accepted while the previous report waits
       on ``res_tready``
     - The waiting report keeps the flag of its own readout beat. The packet changes only
       the flag of later readouts.
