Placement 1 and 2: the price of setup repair
============================================

Runs ``place-01`` and ``place-02``, on the first netlist of the integrated RTL (69,758 cells,
12,791 registers, 16,340 um2 with the macros at first synthesis). The front end, transform and
back end were not yet committed, so these runs and the next four used the work tree over
``cb6ed26``. Timing is at the slow corner
with scan flops, clock gates, 5% OCV and 20 ps setup uncertainty, on ideal clocks.

The first placement missed the 709 ps clock by 65 ps, with 92 failing ends. The repair did not
stop for lack of room. It stopped because it judged the remaining steps too dear::

    [INFO RSZ-9933] Room was not short (5313 um^2 free, 47.0 % of the cells): further steps
    gained less than they cost (rows marked x). At this slack 1 % of the period is worth 2.2 % of area.
    [INFO RSZ-9960] The target was taken to be out of reach ...
    worst slack max -65.1
    tns max -1791.2

The outline is fixed by the 62% rule, so cell area inside it costs little against period. The
repair's price is set to 10% of area for 1% of period (``tools/hooks/constraints.tcl``), and the block
was placed again. Area grew by 0.5%.

=========  ========  =========  ==========  ==============
Run        WNS (ps)  TNS (ps)   Area (um2)  SLVT share
=========  ========  =========  ==========  ==============
place-01   -65.1     -1791.2    17,899      18.7%
place-02   -27.2     -553.9     17,982      14.5%
=========  ========  =========  ==========  ==============

The paths left in ``place-02`` are in the RTL, not in the placement. From
``3_place_failing.tsv``:

- ``u_front.u_descramble.descrambled_q`` from ``u_front.u_gold.sequence_bits``: -27.2 ps, 14
  gates and 556 ps of logic over 48 um.
- ``u_front.u_gold.product_low`` and ``product_high`` from ``u_gold.multiplier``: -26.5 ps, 17
  gates (the c_init product).
- ``u_front.u_gold.x2_next`` from ``u_front.u_sequencer.symbol``: -65.1 ps in ``place-01`` and
  -10.1 ps in ``place-02``. The symbol count is decoded, fanned out to 27 loads and then runs
  through four XOR2 levels of the jump matrix and a full adder.
- The twiddle multipliers of all four positions (``u_fft.u_twiddle0`` and
  ``u_fft.g_stage[*].g_twiddle.u_twiddle``): the partial products ``i_cosine_*``, ``q_sine_*``
  and the final sum ``whole_i`` miss by up to 19 ps with 18 to 23 gates of logic.

These went to the RTL owners. Hold was not timed at this stage.
