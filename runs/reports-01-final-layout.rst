Reports 1: hand-off and target reports on the final layout
==========================================================

``make reports`` ran on the final database of the flow at ``be5b537``
(``build/flow/final/centaury_prs.odb`` with its SPEF, WNS +17.4 ps and 19,086 um2 as in
``flow-03``). Timing is read with ``constraints/func.sdc``. All four reports passed. The layout
was not rebuilt for them.

Fixed-latency path
------------------

``flow/report_latency.tcl`` walks the netlist forward one register stage at a time from the
drain's read-address registers (``u_front.u_combine_buffer.g_half[*].g_bank[*].read_address``)
to the accumulator's write data pins. Delay-line registers and SRAMs end the walk, because they
are the 511 cycles of storage. The accumulator's read side takes its address from the window
offset and not from the data, so it is walked separately from the power registers. Each row of
the stage map must be reached in exactly its own cycle, and the count is compared with
``FIXED_LATENCY`` and ``FIXED_LATENCY_MAX`` as read from ``model/prs_model.py``::

    cycle  stage                                   registers   slack ps  worst endpoint
        6  column 2 twiddle, products                    416       29.3  u_fft.u_twiddle0.g_lane[1].i_cosine_high[25]$_DFF_P_/D
       16  column 6 twiddle, products                    416       21.4  u_fft.g_stage[2].g_twiddle.u_twiddle.g_lane[1].q_cosine_high[25]$_DFF_P_/D
       27  power, squares                                116       17.4  u_back.u_power.square_quadrature[0][29]$_DFF_P_/D
       32  bypass, add, saturate                      4 SRAM      39.0*  u_back.u_accumulator.g_bank[0].u_sram.u_macro/wd_in[55]
    Register stages beyond the delay lines: 32 traced, 32 in the stage map
    Model: FIXED_LATENCY 32, FIXED_LATENCY_MAX 36 (prs_model.py)

The worst stage is the power squares at +17.4 ps, which is also the design's WNS. The twiddle
products and sums of all four positions lie between +21 and +32 ps. Rows 1, 2 and 30 to 32 start
or end at an SRAM pin, so their slacks are estimates.

Fanout, clock and Vt
--------------------

=======================================  ============================================
Figure                                   Current layout
=======================================  ============================================
Registers, of them control by name       13,796, 1,736
Registers above 24 loads                 0 (48 at exactly 24)
Clock arrival at registers, slow         294.1 to 314.7 ps, mean 304.0, skew 20.6
Clock arrival at registers, fast         177.1 to 191.4 ps, mean 183.4, skew 14.3
Macro clock pins (36), slow              309.4 to 328.7 ps, skew 19.2
Port registers from the mean, slow       west -0.3 to +5.3 ps, east -9.9 to -6.1 ps
Port registers from the mean, fast       west +1.7 to +5.6 ps, east -3.3 to +0.5 ps
SLVT share of the logic cells            23.16% (18,629 of 80,447)
Core outline                             327.24 x 81.81 um, 4.000:1
Utilization of the core                  71.3% (placed cells, taps and macros)
=======================================  ============================================

A register counts as control when the last part of its name matches one of the patterns
printed at the head of ``fanout.txt`` (resets, counters, bank and ping-pong selects, valids and
enables). For the copies made by ``prs_fft_copies`` the name of the copies' instance is taken.
The clock report leaves clock gates out and takes both clocks of each register file. The
``report_clock_skew`` figure of 249.8 ps in the final stage's log is not the skew between
registers: it pairs a register with the transform clock gate's own clock pin (85 ps).

Bad inputs
----------

Each report was run once on a case in ``tests/cases`` that edits the database after it is read
(``make NAME_report REPORT_CASE=tests/cases/FILE``). Every run failed with exit status 2 from
make.

=================================  ================  ======================================================================================
Case                               Report            Result
=================================  ================  ======================================================================================
``latency_extra_stage.tcl``        latency_report    traced 33 stages, the model's FIXED_LATENCY is 32
``fanout_merged_select.tcl``       fanout_report     select register u_fft.g_select[3].u_select.g_copy[0].copy$_DFF_P_ drives 137 loads
``clock_late_port_register.tcl``   clock_report      slow east: u_back.u_egress.res_tvalid$_DFF_P_ is +128.9 ps from the mean arrival
``vt_slvt_swap.tcl``               vt_report         SLVT is 38.07% of the logic cells, over the cap of 35%
=================================  ================  ======================================================================================

The extra stage also moved every row from cycle 27 on, each reported as reached one cycle late.
A missing database and a model file without a readable ``FIXED_LATENCY`` line each stopped the
report with a FAIL line and no report file.

Not checked
-----------

- The requirements set no limit on skew or insertion delay, so these are reported only. The
  port window of 30 ps is the only clock figure that can fail.
- Hold slack is not part of the latency report. Both corners' timing is judged by sign-off.
- The control patterns follow today's register names. A new control register whose name
  matches none of them is counted as data and does not fail the report.
