Reports 2: the project's own checks on the signed-off layout
============================================================

``make signoff`` ran ``make reports``, ``reset_x``, ``reset_random`` and ``scan_shift`` on
the final database of the flow at ``faecd9d`` (the layout of ``signoff-02``). Timing is read
with ``constraints/func.sdc`` and the flow's SPEF. Every check passed.

Fixed-latency path, worst setup slack per stage (``build/reports/latency.txt``)::

    cycle  stage                                   registers   slack ps  worst endpoint
        6  column 2 twiddle, products                    416        9.7  u_fft.u_twiddle0.g_lane[0].q_sine_low[25]$_DFF_P_/D
       11  column 4 twiddle, products                    417       13.2  u_fft.g_stage[1].g_twiddle.u_twiddle.g_lane[1].i_sine_low[21]$_DFF_P_/D
       21  column 8 twiddle, products                    416        1.8  u_fft.g_stage[3].g_twiddle.u_twiddle.g_lane[1].i_sine_low[21]$_DFF_P_/D
       32  bypass, add, saturate                      4 SRAM      17.5*  u_back.u_accumulator.g_bank[3].u_sram.u_macro/wd_in[55]
    Register stages beyond the delay lines: 32 traced, 32 in the stage map
    Model: FIXED_LATENCY 32, FIXED_LATENCY_MAX 36 (prs_model.py)
    latency: pass

===================================  ===========================  ===========================
Figure                               ``reports-01``               ``reports-02``
===================================  ===========================  ===========================
Worst stage of the latency path      +17.4 ps (power, squares)    +1.8 ps (column 8 products)
Registers above 24 loads             0 (48 at exactly 24)         0 (52 at exactly 24)
Clock skew at registers, slow        20.6 ps                      22.6 ps
Port registers from the mean, slow   -9.9 to +5.3 ps              -2.8 to +9.3 ps
SLVT share of the logic cells        23.16%                       25.76% (20,561 of 79,833)
Core outline                         327.24 x 81.81 um            327.24 x 81.81 um, frozen
Utilization of the core              71.3%                        70.4%
Four-state reset                     pass, no traffic             pass, one measurement
Random-start reset                   not run                      pass, 6 seeds
Scan shift                           pass, 53,004 bits            pass, 52,942 bits
===================================  ===========================  ===========================

The latency report reads the flow's own extraction, not sign-off's, and its worst stage is
1.8 ps against +14.0 ps in sign-off, where a different input path is the worst. The twiddle
products of all four positions are the tightest internal stages, as before.

The Vt report of this run lacks the outline line of the floorplan check, because the check's
first verdict was renamed from ``settings`` to ``outline`` and ``flow/reports.mk`` still asked
for the old name. The floorplan check itself passed (13 of 13), and the report now asks for
``outline``.
