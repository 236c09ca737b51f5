Timing 1: hold at FF and the west port registers of release 1.2
===============================================================

Release 1.2 signed off with hold at FF falling from +9.5 ps (1.1) to +7.6 ps, and with the west
port registers clocked up to 22.2 ps after the mean register arrival at SS, against 6.7 ps in
1.1. Neither had been analysed. This run timed the released layouts of 1.1 (``aec3f31``) and 1.2
(``4a3d4bd``) with their extracted parasitics from the flow, one corner loaded in each session,
in both sign-off modes, and traced the clock tree of both at SS and FF. Nothing was rebuilt.

The worst hold slack at FF read as in sign-off, on the same paths::

    1.1 func and shift   worst slack min 9.51    (signoff-03: 0.009452 ns)
    1.2 func and shift   worst slack min 7.64    (eco-01 on the 1.2 layout: 0.007641 ns)

A session with both corners loaded, as the flow times, gave +7.64 ps on the same path, so the
flow saw this path and left it above its 5 ps hold margin.

Hold at FF
----------

The 1.2 figure rests on one path. It is the scan hop from ``u_back.u_egress.res_tlast`` to the
``SI`` pin of ``res_tdata[16]``, two flops on the same leaf (``clkbuf_leaf_135_clk``), so skew
plays no part. The same hop read +12.2 ps in 1.1. Its launch flop was swapped from LVT to SLVT
by the setup repair after global routing (``4_cts.odb`` holds it in LVT,
``5_1_global_route.odb`` in SLVT), and the flavour recovery leaves cells on port paths as they
are, although its output path now has +108 ps of setup at SS. The capture flop's hold time also
rose by 0.9 ps with the slower clock edge of a leaf of 24 loads::

    1.2   24.86  218.08 v u_back.u_egress.res_tlast$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
    1.1   28.79  217.03 v u_back.u_egress.res_tlast$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)

=====================================  =============  =============
``res_tlast`` to ``res_tdata[16]/SI``  1.1            1.2
=====================================  =============  =============
Launch flop                            SDFHx1 LVT     SDFHx1 SLVT
Clock to ``QN``, early                 28.8 ps        24.9 ps
Skew after reconvergence credit        +0.2 ps        -0.1 ps
Capture clock slew                     13.9 ps        17.1 ps
Hold time                              6.4 ps         7.4 ps
Slack                                  +12.2 ps       +7.6 ps
=====================================  =============  =============

Below that hop, 1.2 starts at +10.7 ps, against +9.5 and +10.2 ps for the two worst of 1.1.
Every one of the ten worst endpoints in either release is a scan input or, once, an SRAM input,
so both modes share them. In shift mode 1.2 has the same ten, and 1.1 has the same list less
the SRAM input. The spare flops first appear fourth, as the launch of a hop into
``u_gold.x1_slot[5]`` at +11.1 ps with 4.8 ps of skew. Hold buffers stayed level (6,993 in 1.1
and 6,972 in 1.2), and 396 of the 400 worst endpoints of 1.2 are scan inputs. In 1.2 most of
the ten are hops between flops on one leaf launched by ``SDFHx4`` LVT, whereas in 1.1 half of
them were RVT launches across leaves with 7 to 11 ps of skew.

Skew is the capture arrival less the reconvergence credit and the launch arrival, and data is
the time from the launch clock pin to the endpoint. Functional mode, FF:

1.1 (``aec3f31``)

.. list-table::
   :header-rows: 1

   * - Slack ps
     - Skew ps
     - Data ps
     - Endpoint
     - Launched by
   * - +9.51
     - +0.53
     - 27.6
     - ``u_fft.g_stage[2].g_twiddle.u_twiddle.g_lane[1].q_sine_high[1]/SI``
     - ``u_fft.g_stage[2].g_twiddle.u_twiddle.g_lane[1].i_cosine_high[1]`` (SDFHx4_L)
   * - +10.23
     - +3.82
     - 31.0
     - ``u_fft.g_stage[3].g_twiddle.u_twiddle.g_lane[0].i_sine_low[2]/SI``
     - ``u_fft.g_stage[3].g_twiddle.u_twiddle.g_lane[0].i_sine_low[17]`` (SDFHx1_L)
   * - +10.27
     - +10.54
     - 38.3
     - ``u_front.u_combine_buffer.word_output[5]/SI``
     - ``u_front.u_combine_buffer.g_half[0].g_bank[2].write_data[43]`` (SDFHx1_R)
   * - +11.09
     - +9.12
     - 37.7
     - ``u_front.u_combine_buffer.g_half[0].g_bank[3].write_data[39]/SI``
     - ``u_front.u_combine_buffer.g_half[0].g_bank[2].write_data[39]`` (SDFHx1_R)
   * - +11.25
     - +7.17
     - 36.1
     - ``u_front.u_combine_buffer.clearing_all[1]/SI``
     - ``u_front.u_combine_buffer.word_output[6]`` (SDFHx1_R)
   * - +11.31
     - -0.28
     - 71.0
     - ``u_back.u_accumulator.g_bank[2].u_sram.u_macro/wd_in[28]``
     - ``u_back.u_accumulator.port_hold[7]_copy1`` (SDFHx1_R)
   * - +11.58
     - +8.07
     - 37.1
     - ``u_front.u_descramble.descrambled_i[25]/SI``
     - ``u_front.u_combiner.value_i_4[25]`` (SDFHx1_R)
   * - +11.61
     - +0.17
     - 29.2
     - ``u_fft.g_stage[1].g_twiddle.u_twiddle.g_lane[1].i_sine_low[12]/SI``
     - ``u_fft.g_stage[1].g_twiddle.u_twiddle.g_lane[1].i_sine_low[13]`` (SDFHx1_L)
   * - +11.73
     - +7.17
     - 36.5
     - ``u_front.u_descramble.descrambled_q[11]/SI``
     - ``u_front.u_descramble.descrambled_q[10]`` (SDFHx1_R)
   * - +11.83
     - +7.99
     - 37.2
     - ``u_front.u_descramble.descrambled_i[26]/SI``
     - ``u_front.u_combiner.value_i_4[24]`` (SDFHx1_R)

1.2 (``4a3d4bd``)

.. list-table::
   :header-rows: 1

   * - Slack ps
     - Skew ps
     - Data ps
     - Endpoint
     - Launched by
   * - +7.64
     - -0.07
     - 24.9
     - ``u_back.u_egress.res_tdata[16]/SI``
     - ``u_back.u_egress.res_tlast`` (SDFHx1_SL)
   * - +10.71
     - -0.11
     - 28.1
     - ``u_fft.u_twiddle0.g_lane[1].sine[13]/SI``
     - ``u_fft.u_twiddle0.g_lane[1].cosine[12]`` (SDFHx4_L)
   * - +10.99
     - -0.10
     - 28.5
     - ``u_fft.g_stage[3].g_twiddle.u_twiddle.g_lane[1].cosine[15]/SI``
     - ``u_fft.g_stage[3].g_twiddle.u_twiddle.g_lane[1].sine[4]`` (SDFHx4_L)
   * - +11.13
     - +4.79
     - 33.6
     - ``u_front.u_gold.x1_slot[5]/SI``
     - ``spare_042_flop1`` (SDFHx1_R)
   * - +11.16
     - +0.16
     - 28.6
     - ``u_fft.u_twiddle0.g_lane[1].sine[23]/SI``
     - ``u_fft.u_twiddle0.g_lane[1].cosine[11]`` (SDFHx4_L)
   * - +11.19
     - +0.20
     - 28.8
     - ``u_fft.g_stage[3].g_twiddle.u_twiddle.g_lane[0].q_sine_low[8]/SI``
     - ``u_fft.g_stage[3].g_twiddle.u_twiddle.g_lane[0].q_sine_high[1]`` (SDFHx1_L)
   * - +11.20
     - +0.95
     - 27.4
     - ``u_front.u_combiner.old_5[90]/SI``
     - ``u_front.u_combiner.old_5[72]`` (SDFHx4_L)
   * - +11.65
     - -0.07
     - 29.0
     - ``u_fft.g_stage[1].g_twiddle.u_twiddle.g_lane[1].g_slice[1].address_q[4]/SI``
     - ``u_fft.g_stage[1].g_twiddle.u_twiddle.g_lane[1].cosine[3]`` (SDFHx4_L)
   * - +11.75
     - +0.15
     - 28.5
     - ``u_fft.g_stage[2].u_column_even.lane0_out[22]/SI``
     - ``u_fft.g_stage[2].g_twiddle.u_twiddle.g_lane[0].sine[8]`` (SDFHx4_L)
   * - +11.75
     - +0.42
     - 28.9
     - ``u_fft.g_stage[3].g_twiddle.u_twiddle.g_lane[0].sine[20]/SI``
     - ``u_fft.g_stage[3].g_twiddle.u_twiddle.g_lane[0].sine[19]`` (SDFHx4_L)

The release goal of +6.5 ps holds, so 1.2 stands as released. On the next base-layer change,
``res_tlast`` can go back to LVT, which recovers about 3.9 ps on this hop and leaves the
twiddle hop at +10.7 ps as the worst. The recovery would have to let a port-path register
change flavour where its setup slack is far above the 15 ps that the choice of reference
register can move.

West port registers
-------------------

The 22.2 ps also rests on one register, ``u_front.u_ingress.pin_beat[13]``. It lies 44 um from
the west edge among the combiner and descrambler registers, at the same place within 1 um in
both releases. In 1.2 the tree builder put a group of 111 registers there (five leaves of 21 to
23 loads) one level deeper than their neighbours, behind a ``BUFx4`` (``clkbuf_5_0_0_clk``)
that drives a single buffer 0.5 um away. Their parent net (``clkbuf_leaf_2_clk``, 103 um of
wire) also feeds the two ingress clock gates and four combine-buffer write gates, whose
registers arrive 7 to 30 ps after the mean, and the deep group lands between +21 and +23 ps. In
1.1 the register hung on a leaf of 16 loads at level 8 and arrived 5.1 ps after the mean::

    1.1  clkbuf_leaf_2_clk  clkbuf_5_1__f_clk                     clkbuf_leaf_38_clk   +5.1 ps
    1.2  clkbuf_leaf_2_clk  clkbuf_5_0_0_clk  clkbuf_6_0__f_clk  clkbuf_leaf_73_clk  +22.2 ps

Arrival of the 70 west port registers against the mean register arrival, midway between early
and late:

=======================================  ==============  ==============
Figure                                   1.1             1.2
=======================================  ==============  ==============
West, SS                                 -5.3 to +6.7    +0.8 to +22.2
West, FF                                 -4.9 to +2.3    -0.5 to +13.2
West without ``pin_beat[13]``, SS        -5.3 to +6.7    +0.8 to +7.4
West without ``pin_beat[13]``, FF        -4.9 to +2.3    -0.5 to +3.9
``pin_beat[13]``, SS / FF                +5.1 / +0.1     +22.2 / +13.2
Median of the west, SS                   -2.0            +4.4
Leaf drivers of registers                1,022           815
Registers per leaf, median               13              19
=======================================  ==============  ==============

The spare flops are not the cause. The leaf of ``pin_beat[13]`` carries none, and the eight
west leaves that carry two to four spares end at +1.4 to +7.4 ps at SS, against +0.8 to +7.4 ps
for the other west leaves without spares. The fuller leaves of 1.2 come from the tree builder's
own clustering, since the flow sets no cluster size. They raise the west median by about 6 ps,
but the 15 ps step is the extra level.

The base-layer change that restores 1.1's figure is to hang ``pin_beat[13]`` on a leaf at level
8. In the tree step, after the tree is built, the port registers that arrive more than 10 ps
from the mean would move to the nearest leaf net within a few ps of the mean, in the way that
the macros' clock pins get their leaf today. On the 1.2 layout this moves ``pin_beat[13]``
alone, and ``clkbuf_leaf_52_clk`` (22 loads, about 6 um away, +2.0 ps at SS) serves. Moved
there in a timing session, it read +3.0 ps at SS and -0.5 ps at FF, which leaves the west end
at +0.8 to +7.4 ps (SS) and -0.5 to +3.9 ps (FF). The register has room for the earlier edge,
with +115 ps of setup at its ``D`` at SS and +46.8 ps of hold from its output at FF. A smaller
cluster size would rebuild the whole tree without aiming at the extra level, and moving the
spares off the west leaves would take only two to four clock pins off leaves that already end
within 7.4 ps.

Hold of the RE inputs at the pin
--------------------------------

On the 1.2 layout the moved register would not give back the 5 ps that the RE stream lacks at
FF (integration notes, hold at the inputs). The hold that an input needs at the pin is the late
capture clock plus the hold time less the shortest data delay, all measured from ``clk``. The
flow's hold repair lengthened the input path of ``pin_beat[13]`` by 14.8 ps (an ``HB4`` in
place of 1.1's ``HB3``) as its clock came 14.3 ps later, so ``re_tdata[13]`` needs less than
its neighbours. In 1.2 the RE stream's figure is set by ``re_tdata[34]``, whose input path has
two delay cells in place of 1.1's three (63.1 ps of data against 86.6 ps) with its register
clocked within 1.5 ps of 1.1. Flat timing at FF, with the SDC's port drivers, in ps:

=======================================  ==============  ==============
Hold needed at the pin, FF               1.1             1.2
=======================================  ==============  ==============
RE stream, worst input                   148.6 (tdata    157.7 (tdata
                                         63)             34)
``re_tdata[13]``                         147.8           146.3
``re_tdata[34]``                         134.2           157.7
``res_tready``                           153.9           152.3
=======================================  ==============  ==============

Across the 68 RE inputs the need moved by -7.7 to +23.5 ps between the releases, 5.4 ps on
average. The RE figure therefore follows how far the hold repair padded each input, not the
west registers' clock. A hold target on the RE inputs in the flow's constraints (a minimum
input delay about 10 ps below the budget, as the flow already asks 20 ps more setup of the
result stream) would pad every RE input to a known figure at the pin. It was not tried. The 13
ps that the integration notes give for 1.1 was measured on the layout of ``bf3d9ee``
(``views-03``), not on the released ``aec3f31``.

Not checked
-----------

- No flow was run. The moved register's arrival is an estimate without its new clock wire
  (about 8 um), and the effect of a hold target on the inputs was not measured.
- The figures use the flow's extraction. Sign-off's extraction was not run again. Sign-off's
  report of ``signoff-04`` was not kept, so 1.2's sign-off figures come from ``eco-01``, whose
  copy of the layout keeps these cells and the clock tree.
- The hold needs at the pin are flat timing with the SDC's ``BUFx2`` drivers. They compare the
  releases but are not the models' advance figures, and the views were not written again.
- Hold at SS and TT was not analysed.
- The path that moved ``res_tlast`` to SLVT at global routing was not traced.
