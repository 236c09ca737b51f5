Clock 1: the clock tree of release 2.0
======================================

Release 2.0's tree starts at ``clk`` on the west edge, at mid-height. The tree builder made it
of a ``BUFx24`` root and ``BUFx8`` and ``BUFx4`` buffers, and it carries the design's 107
clock gates: 57 are fed from the ungated tree, and 50 (the ring delay lines' word gates) sit
behind the transform's own gate. Each SRAM clock pin pair has a leaf buffer of its own
(``cts-01``). Before the clock distribution is redesigned, we read the present tree with three
new reports, which can later run on the new layout by the same command:

- ``make tree_report`` (``flow/report_tree.tcl``): the tree by level, arrival at SS against
  distance from the clk pin, the tree's power and the clock cells in data paths.
- ``make hold_buffers_report`` (``flow/report_hold_buffers.tcl`` and ``.py``): every hold
  buffer by what it pads.
- ``make clock_paths_report`` (``flow/report_clock_paths.tcl``): the clock path that launch and
  capture share, and what the derates cost on the rest, for the worst 100 setup endpoints at SS
  and the worst 100 hold endpoints at FF.

They ran on the kept copy of release 2.0's final database, the layout of ``signoff-07`` (DEF
``ec0b2038``), with the flow's own SPEF beside it, ``constraints/func.sdc`` and sign-off's
instance power of ``signoff-07``. The clock report ran in the same call. All took 15 s with
4 threads::

    make REPORT_DB=/var/cache/centaury/keep/final-2.0/centaury_prs.odb \
         REPORT_DIR=/var/cache/centaury/h1/reports PNR_THREADS=4 \
         POWER_INSTANCES=/var/cache/centaury/keep/signoff07/power/instances.tsv \
         tree_report hold_buffers_report clock_paths_report clock_report

Tree by level
-------------

A stage is named by the gates above it and its level, counted in cells from ``clk`` or from
the last gate. Arrival is the rising edge at the stage's outputs at SS, midway between early
and late. Power is sign-off's, in mW:

=====  =====  =====  ============================  =====  ===================================
Gates  Level  Cells  Arrival min / mean / max, ps  mW     Cells by master
=====  =====  =====  ============================  =====  ===================================
0      1          1  37.3                          0.028  BUFx24_L
0      2          1  76.6                          0.014  BUFx8_L
0      3          1  112.7                         0.028  BUFx24_L
0      4          2  142.3 / 143.2 / 144.0         0.022  BUFx8_L 2
0      5          2  183.9 / 184.5 / 185.1         0.051  BUFx8_L 2
0      6          9  225.8 / 237.2 / 242.6         0.200  BUFx8_L 9
0      7         40  257.8 / 277.9 / 286.3         0.196  BUFx4_L 37, BUFx8_L 3
0      8         31  286.1 / 309.7 / 319.1         0.337  BUFx4_L 19, BUFx8_L 12
0      9        127  314.3 / 349.7 / 381.5         2.186  BUFx8_L 108, BUFx4_L 9, 10 resized
0      10         6  347.2 / 353.3 / 372.9         0.125  BUFx8_L 6
0      gate      57  147.8 / 291.3 / 343.0         0.052  ICGx1_R 57
1      1         79  183.2 / 332.2 / 373.4         0.108  BUFx4_L 35, BUFx24_L 30, BUFx8_L 14
1      2        219  220.4 / 349.5 / 361.7         0.122  BUFx4_L 185, BUFx8_L 34
1      3         68  257.1 / 333.4 / 363.2         0.506  BUFx8_L 65, BUFx4_L 3
1      4         38  302.6 / 310.6 / 319.6         0.371  BUFx8_L 34, BUFx4_L 4
1      5        282  342.8 / 351.4 / 408.6         3.271  BUFx8_L 278, BUFx4_L 4
1      gate      50  288.1 / 297.7 / 317.1         0.037  ICGx1_R 50
2      1         82  316.6 / 328.6 / 357.5         0.072  BUFx4_L 56, BUFx24_L 16, BUFx8_L 10
2      2        108  348.6 / 358.6 / 368.3         0.081  BUFx8_L 57, BUFx4_L 51
All           1,203                                7.807
=====  =====  =====  ============================  =====  ===================================

The ten other cells of level 9 are leaf buffers that a later step resized to ``BUFx6f``,
``BUFx10``, ``BUFx4f`` or SLVT ``BUFx8``. The tree's 7.807 mW (2.762 internal, 5.042 switching,
0.003 leakage) equals sign-off's ``clock_power_mw`` of ``signoff-07``, so both count the same
cells. The two leaf levels, ungated level 9 and level 5 behind one gate, take 5.46 mW of it,
most of it switching into the register clock pins and their wires. The 107 gates take
0.089 mW.

The trunk does not run straight along the strip. ``clkbuf_0_clk`` sits at the pin (2 um),
``clkbuf_1_0__f_clk`` at 84 um and ``clkbuf_leaf_0_clk`` at 146 um, near the centre, and the
branches to the west third turn back from there.

Arrival against distance
------------------------

Mean arrival hardly moves with distance from the clk pin, because the builder balances the
branches. Lines of ``tree.txt``::

    sinks               distance   count   min ps mean ps  max ps
    all clock pins        0-25       263    349.3   357.1   359.1
    all clock pins      100-125      625    346.6   352.5   414.0
    all clock pins      200-225     1684    334.8   350.6   369.0
    all clock pins      225-250      987    338.4   347.8   367.9
    all clock pins      350-375      184    341.9   352.0   358.9

By sink and third of the strip (109.1 um each), at SS:

==================  ==============  ==============  ==============  ==============
Sinks               West, ps        Middle, ps      East, ps        Whole strip, ps
==================  ==============  ==============  ==============  ==============
Ungated registers   345.5 / 352.5   334.8 / 349.8   338.1 / 345.1   334.8 / 350.5
                    / 360.3         / 356.3         / 350.3         / 360.3
Gated registers     343.4 / 355.3   338.4 / 351.4   344.3 / 354.5   338.4 / 353.1
                    / 373.6         / 369.0         / 367.4         / 373.6
Macro clock pins    373.7 / 384.4   369.0 / 376.9   362.0 / 365.2   362.0 / 379.8
                    / 414.0         / 383.0         / 367.2         / 414.0
==================  ==============  ==============  ==============  ==============

Figures are min / mean / max. The macro clock pins' figures rest on the SRAMs' typical-only
models and are estimates.

Where the spread sits
---------------------

The 14,346 clock pins arrive from 334.8 to 414.0 ps at SS, a spread of 79.2 ps, and the
registers alone spread over 38.9 ps. The sources, from the reports:

- SRAM clock pins set the late end. They average 379.8 ps, 27 ps after the registers. The
  latest pair, ``wclk`` and ``rclk`` of ``u_fft.u_commutator1.u_lane0_line``'s 128x64 at
  107 um, arrive at 413.3 and 414.0 ps, 27 ps after the next macro. Their leaf buffer is a
  ``BUFx4``, the cell of the nearest leaf buffer of its branch, which the tree stage copies.
  It drives both pins, and its output arrives at 408.6 ps, 98 ps after its input. The other
  19 macros have ``BUFx8`` leaf buffers and reach 386.8 ps at most. Without the macro pins the
  spread would be 38.9 ps.
- Clock gates move the registers behind them later. Gated registers reach 373.6 ps in the west,
  13 ps after the latest ungated register, and their mean is 2.6 ps later. Registers behind two
  gates average 357.3 ps.
- The far east arrives early, not late. Ungated registers in the east third average 345.1 ps,
  7.4 ps before those in the west. The earliest pins of all lie in the middle, around 200 um,
  and they are spare flops (``spare_062_flop0`` at 334.8 ps), which count among the registers.

Clock paths and the derate
--------------------------

``clock_paths.txt``, with setup at SS and hold at FF, each in a session of its own. Shared is
the clock path from ``clk`` to the pin where launch and capture part. The derate column is what
the 5% derates add to the unshared part, after CRPR. Kept is the shared part's pessimism that
CRPR leaves. Times are means in ps:

==========================  =====  =====  ======  ======  =======  ====  ====  ======
Setup at SS                 Paths  Worst  Shared  Launch  Capture  CRPR  Kept  Derate
==========================  =====  =====  ======  ======  =======  ====  ====  ======
Ports (``res_tready``)         53    2.9   112.7   263.5    220.3   0.0  16.3    24.1
Twiddle products               24   10.0   283.8    75.9     63.5  43.6   0.0     7.0
Sequencer and sequence          6    9.4   232.4   129.1    107.5  32.3   0.0    11.8
Parser and contexts             6   11.3   183.9   181.7    150.2  24.6   0.0    16.6
Twiddle sums and rounding       5    9.6   260.0    99.8     83.5  40.2   0.0     9.2
Power                           4    9.0   112.7   268.1    219.1  16.2   0.0    24.3
Combiner                        2   13.1   183.9   185.4    151.7  24.6   0.0    16.8
All                           100    2.9   174.0   195.9    163.5  17.0   8.6    17.9
==========================  =====  =====  ======  ======  =======  ====  ====  ======

==========================  =====  =====  ======  ======  =======  ====  ====  ======
Hold at FF                  Paths  Worst  Shared  Launch  Capture  CRPR  Kept  Derate
==========================  =====  =====  ======  ======  =======  ====  ====  ======
Twiddle products               42   10.1   204.7     2.0      2.4  29.2   0.0     0.2
Twiddle address, table         19   10.1   202.2     3.3      4.1  29.0   0.0     0.4
Ports (``res_tready``)         15    8.8    69.2   123.1    148.0   0.0   9.2    13.5
Result stream                   9    9.7   205.7     1.0      1.3  26.7   0.0     0.1
Butterflies                     9   10.0   203.8     3.7      4.4  29.6   0.0     0.4
Other internal classes          6   11.2       -       -        -     -   0.0  0.1-6.4
All                           100    8.8   183.2    21.2     25.5  24.4   1.4     2.3
==========================  =====  =====  ======  ======  =======  ====  ====  ======

Most hold endpoints part from their launch register in the last level, and the derate costs
them under half a picosecond. On setup the paths part early. The power squares and the
``res_tready`` paths part at ``clkbuf_leaf_0_clk``, the third cell, and the derates cost
24 ps on their unshared 485 to 490 ps::

    24.4 ps on 269.1 + 220.8 ps unshared,  3 shared cells, slack   12.3  u_back.u_power.square_in_phase[1][24]$_DFF_P_
    24.2 ps on 263.5 + 221.7 ps unshared,  3 shared cells, slack    7.3  u_back.u_egress.res_tdata[4]$_DFFE_PP_

``res_tready`` is timed from a reference register's clock pin (``at_mean_arrival``), and the
timer returns no CRPR between that pin and the capture register, so these paths also keep
16.3 ps (9.2 ps at FF) of the shared part's pessimism. Note that the SDC picks its reference
register from the corners loaded. In this SS-only session ``res_tready`` to
``res_tdata[18]`` reads +2.9 ps. In a session with both corners, as the clock report loads
them, the same path read +12.9 ps, and the design's worst +9.0 ps.

Hold buffers
------------

Each hold buffer counts once, by the worst hold path through it at FF (``func.sdc`` with
``scan_en`` free, as hold repair sees the design). That path's endpoint and startpoint decide
its kind, also where the buffer feeds several endpoints (163 buffers do, 113 of them on the
accumulator's SRAM inputs)::

    pads                                     buffers    HB1    HB2    HB3    HB4    BUF  several
    Scan hops within one clock leaf               49     49      0      0      0      0        0
    Scan hops across clock leaves               5103   4759    269     40      0     35        8
    Functional, into a gated register            258    253      5      0      0      0       17
    Functional, other (by class below)          1884    748    127    309    670     30      136
    From an input or to an output port           134     98      3     18     13      2        2
    All                                         7428   5907    404    367    683     67      163
    Hold buffers of cell_origins.py on centaury_prs.v: 7,428, in this report: 7,428

Scan hops between leaves take 69% of the hold buffers, and hops within a leaf only 49. Of the
1,884 other functional buffers, 1,844 pad paths into SRAM inputs (combine buffer 809,
transform delay lines 804, accumulator 231), against the macros' 50 ps hold time. They rest on the typical-only SRAM
models and are estimates.

Clock cells in data paths
-------------------------

The report takes the tree's kinds from the database, as the buffer and inverter cells of
which the clock network holds most, so that an older layout is judged by its own tree. On 2.0
they are ``BUFx24_L``, ``BUFx8_L`` and ``BUFx4_L`` and three resized leaf kinds, and every
``CKINV`` counts wherever it sits. One clock cell lies outside the clock network:
``rebuffer18372``, a ``CKINVDCx14_R`` that drives a scan input and an ``AND4`` gate. No cell of
the tree's kinds lies in a data path. The ``CKINVDCx20`` inverters that setup repair put into a scan hop on an earlier 2.0
layout are not in the release database.

The clock report
----------------

``make clock_report`` on the same database, all-sinks rows::

    corner  sinks              count    min ps    max ps   mean ps   skew ps
    slow    all                14346     334.8     414.0     352.8      79.2
    fast    all                14346     196.0     235.5     206.6      39.5

The slow row agrees with ``tree.txt``.

Bad input
---------

Every new report stops on a database without a SPEF beside it. A link to the database alone
in an empty folder gave, for each of ``tree_report``, ``hold_buffers_report`` and
``clock_paths_report``, exit status 2::

    make REPORT_DB=/var/cache/centaury/h1/nospef/centaury_prs.odb \
         REPORT_DIR=/var/cache/centaury/h1/reports_nospef PNR_THREADS=4 tree_report
    FAIL missing /var/cache/centaury/h1/nospef/centaury_prs.spef
    make: *** [flow/reports.mk:82: tree_report] Error 1

REPORT_DB must be given on make's command line. Set in the environment
(``REPORT_DB=... make tree_report``) it is overridden by ``flow/reports.mk``, and that form
reported the flow's own ``build/flow/final`` database and passed. The reports therefore print
the database's full path.

With ``REPORT_PARASITICS=placement`` all three ran on the flow's tree stage database
(``4_cts.odb``) and marked their figures as estimated.

Not checked
-----------

- The tree and the distance figures were read at SS only. FF appears only in the clock
  report and the hold paths.
- Timing used the flow's extraction, not sign-off's.
- The tree's power is sign-off's on the workload activity of ``signoff-07``. It was not
  estimated at other activity.
