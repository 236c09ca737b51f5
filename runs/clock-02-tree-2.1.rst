Clock 2: the clock distribution of release 2.1
===============================================

Release 2.0's tree (run ``clock-01``) put the registers' clock 353 ps after the ``clk`` pin at
SS on average, through ten levels of LVT ``BUFx8`` and ``BUFx4`` cells of about 35 ps each. This
record covers the trials at the tree stage, the flow runs that led to 2.1's tree, the chains
stitched again on it, the hold buffers that this saved, and the hold margin set from
sign-off's reading. Figures at the tree stage are the tree step's estimates (placement wires,
clock wires at M5's values); figures of whole runs are on the flow's extraction of the routed
layout unless sign-off is named.

Trials at the tree stage
------------------------

Each trial built the tree on 2.0's placed database (``3_place.odb`` of ``1f031b4``) with the
macro clock pins held out and hung back as the flow does, and read every register and SRAM clock
pin at SS. WNS is before any repair behind the tree:

===========================================================  ======  =============  ======  =====  ======
Tree                                                         Mean    Min to max     Spread  Cells  WNS
===========================================================  ======  =============  ======  =====  ======
2.0: LVT ``BUFx8``, ``BUFx4``, ``BUFx24`` root               388.7   373.1 - 454.2    81.1  1,096  -35.9
LVT ``BUFx24`` to ``BUFx4``, hops to 150 um                   359.5   348.6 - 389.7    41.2    677  -38.7
2.0's cells, leaves of 32 pins within 30 um                  389.6   377.3 - 445.6    68.3  1,090  -35.5
LVT ``BUFx24`` to ``BUFx8``, leaves of 30, hops to 250 um     350.6   337.7 - 380.3    42.7    805  -36.0
the same in RVT (with ``BUFx4``)                             434.7   415.3 - 498.9    83.6  1,020  -58.4
the same in SLVT                                             319.5   306.9 - 356.5    49.5    799  -32.5
SLVT, leaves of 40, hops to 300 um                           310.3   296.8 - 332.6    35.9    617  -33.1
SLVT, leaves of 24                                           311.5   299.8 - 341.7    41.9    958  -28.2
SLVT drivers and SLVT clock gates, leaves of 30              292.2   279.9 - 320.2    40.3    758  -28.1
hand-built trunk and section drivers, ``ICGx1`` gate          628.8   275.9 - 924.8   648.8  1,549  -567.7
the same with the transform's gate ``ICGx8DC``                398.1   287.3 - 510.8   223.4  1,563  -149.7
hand-built trunk, sections, mids and leaves (best of four)   359.6   264.0 - 481.3   217.3  1,111  -156.3
trunk to the centre, the builder below each gate's net       375.7   296.1 - 565.5   269.4  1,069  -122.9
===========================================================  ======  =============  ======  =====  ======

Times in ps. Hops of 180, 250 and 300 um gave the same SLVT tree. The trunk and sections built
by hand lost to the builder: each gate's net and each section's net got a tree of its own, and
the builder balances the branches behind a gate only against the tree it builds in the same
call, so gated and free registers parted by 100 ps and more. The designed structure went into
the settings instead: SLVT drivers and gates (the largest single gain, 31 ps at the mean),
``BUFx8`` as the smallest driver, leaves of up to 30 pins, and SRAM clock buffers sized for
their pins (plan, Clock distribution).

Flow runs
---------

Each run is the whole flow on the commit's RTL and scripts, in the order run:

=====  ==========================================================  ========  ========  =====  =====  =====
Run    Change                                                      Mean SS   Latest    Setup  Hold   Hold
                                                                                       flow   flow   cells
=====  ==========================================================  ========  ========  =====  =====  =====
1      SLVT tree, chains on the tree                                269.2     302.2     -3.9   10.1   2,543
2      cap counts every cell and spares the tree; SRAM buffers     264.9     278.9     -7.2   10.2   2,281
       sized; port registers aimed 5 ps after the mean
3      port registers back to 5 ps before the mean; cap at 34%     264.9     278.9     -4.4   10.0
4      the result stream's candidates kept (RTL)                                       -3.4   10.4
5      needless hold buffers removed on routed wires               268.3     293.6    +10.6    7.6   1,380
6      ECO hold margin 10 ps                                       268.3     293.6    +10.6    8.9   1,470
7      the 107 spare clusters of 2.0; ECO hold margin 11 ps                             +4.9   10.4
8      leaf sizes for port registers kept off the leaf's other                          +8.1   10.4
       registers' setup margin
=====  ==========================================================  ========  ========  =====  =====  =====

In run 1 the SLVT cap, which then spared neither clock cells nor spares, swapped 1,663 cells
back to LVT at global routing, most of them tree cells with no setup slack to lose. Counting
every cell and passing over the tree's drivers (``flow/limit_slvt.tcl``) moved those swaps to
logic with slack, and the 1% in hand of the cap (34% in the flow, 35% at sign-off) covers the
hold buffers and the ECO round's cells, since flavour recovery then takes SLVT to about 19%.

Runs 1 to 4 failed on ``res_tready``'s paths into the result stream. Synthesis had folded the
``res_tready ?`` select into three-stack ``OA332x1`` gates (49 ps) after a three-level buffer
tree, so the path from the pin took 178 ps. Aiming the port registers 5 ps later gave
``res_tready`` setup but took its hold at FF (input delay 0 ps) short, and the hold repair then
put a 29 ps buffer on the same pins. With the candidates as kept nets in the RTL, the select
is one mux level and the port's paths reached +20.5 ps at detailed routing.

Run 4 then lost them again in the ECO round: its hold repair padded ``res_tready``'s paths with
two buffers (63 ps at SS), judging nets that the round had changed without their wires. Once
routed, 21 and 39 ps of hold slack were left through them. The round now removes, on the routed
wires and one at a time, each hold buffer whose hold slack less its own delay at FF keeps the
margin: 775 in run 5, and setup came back to +10.6 ps.

In run 7 the port registers' leaf sizes moved the descrambler's registers on two west leaves
8 ps, to +5.8 ps. A size is now passed over if it takes any register of the leaf under the
setup margin, or further under it.

Judged at the tree and at global routing
----------------------------------------

``make stage_reports`` on run 6, with parasitics estimated from placement:

==============================  ==========  ==============  ==========
Figure                          Tree stage  Global routing  Routed
==============================  ==========  ==============  ==========
Mean arrival at SS, all sinks   295.0 ps    279.7 ps        268.3 ps
Latest at SS                    318.0 ps    302.8 ps        293.6 ps
Spread at SS                    34.6 ps     35.7 ps         40.2 ps
RE inputs' hold need at FF      166.2 ps    135.7 ps        141.8 ps
``res_tready``'s hold need      156.5 ps    142.2 ps        135.1 ps
Setup WNS at SS (flow)          -22.2 ps    +17.0 ps        +10.6 ps
==============================  ==========  ==============  ==========

The tree stage's setup is within 5% of the period before the repair behind the tree. Its hold
needs read high because the tree stage's wires are estimated from placement alone.

Hold margin from sign-off's reading
-----------------------------------

``signoff run --only slack,electrical`` on run 5 read setup +15.9 ps and hold +6.3 ps at FF,
under the 6.5 ps goal, where the flow read +7.6 ps. On the worst 100 hold endpoints at FF,
timed once on the flow's extraction and once on sign-off's FF parasitics:

======================================  =========  ================================
Class                                   Endpoints  Sign-off less flow, min / median / max
======================================  =========  ================================
Twiddle products                               42  -0.9 / -0.2 / +0.1 ps
Butterflies, halving, saturation               22  -1.3 / -0.3 / -0.1 ps
Twiddle address and table                      16  -0.4 / -0.2 / -0.1 ps
Accumulator read-add-write                      5  -1.0 / -0.4 / -0.3 ps
Detector                                        5  -0.6 / -0.4 / -0.1 ps
Other classes                                  10  -1.9 / -0.8 / -0.1 ps
All                                           100  -1.9 / -0.3 / +0.1 ps
======================================  =========  ================================

The worst endpoint of sign-off (``slot_symbol_index[25]``, +6.3 ps) read +8.4 ps in the flow,
2.1 ps apart, and the flow's last extraction read 0.4 ps under the ECO round's own. The ECO
round's hold margin went from 8 to 10 ps (run 6: +6.8 ps at sign-off) and then 11 ps.

Power
-----

``signoff run --only slack,electrical,power`` on run 8 read setup +14.4 ps, hold +9.2 ps and
standard cells at 43.69 mW (macros apart), over the goal of 43.1 mW. Against 2.0's release
run, in mW:

=====================  ======  ======
Group                  2.0     2.1
=====================  ======  ======
Clock tree             7.81    9.02
Registers              20.29   20.49
Logic                  14.70   14.18
Standard cells         42.79   43.69
=====================  ======  ======

The tree's internal power rose from 2.76 to 3.82 mW (``make tree_report`` with sign-off's
instance power), two thirds of it in the leaf levels: an SLVT ``BUFx8`` draws about a third more
energy a toggle than the LVT one at TT. The logic fell by the 5,958 hold buffers that 2.1 does
without. Three attempts to give the tree's power back, each a whole run:

========  =====================================================  =========  ========  ========
Run       Change to run 8                                        Setup      Hold      Power
========  =====================================================  =========  ========  ========
9 to 11   every leaf buffer LVT after the tree; ECO margins of   -2.9 flow  8.4 flow  47.22 flow
          14 and 10 ps                                                                (est.)
13, 14    leaves of 40 pins; a leaf takes LVT in flavour         +8.9       +7.6      43.14
          recovery where its registers keep the margin (241 of
          577); recovery margin 12 ps (run 14)
15        run 14 with each SRAM's clock buffer sized to the      +2.3 flow  -10.3
          edge of its neighbouring leaf                          flow
========  =====================================================  =========  ========  ========

Setup and hold in ps, sign-off's unless marked flow; power in mW, sign-off's unless marked
(the flow's estimate of run 9 reads 2.4 mW over sign-off's, by the ratio of 2.0's two
figures). In run 9 slower leaf edges cost every register a few ps of clock to output, 1,600
endpoints fell under the ECO round's margin and the round added 3,000 buffers. In runs 13 and
14 the write paths into the accumulator's SRAMs lost 6 ps, because the SRAM clocks, sized for
their pins' load, ran 55 ps ahead of the 40-pin leaves that launch into them. Sizing the SRAM
buffers to the leaves' edge instead took the SRAM inputs' hold short. An all-LVT tree would put
the registers some 25 ps later at FF and the RE inputs' hold need over its bar of 148.6 ps
(141.8 ps on run 5, 0.64 ps for each ps of arrival at FF).

Release 2.1 is run 8's configuration (run 16, the same layout). The power goal stands in
``signoff/pending`` at 43.69 mW.
