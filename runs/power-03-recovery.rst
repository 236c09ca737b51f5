Power 3: flavour recovery on the routed database, and setup in the functional mode
==================================================================================

After the clock gates (``power-02``) the logic held 26.7% SLVT, over release 1.0's 25.8%,
and the breakdown showed 18,617 SLVT logic cells and most registers in LVT or SLVT with slack
to spare. ``flow/recover.tcl`` is a stage between fill and the ECO round that takes cells with
setup slack one flavour slower, SLVT to LVT and then LVT to RVT, registers first, since a
register's clock pin switches in every cycle. The three flavours of a cell share one
footprint, so the routes stand and only the fillers are placed again. Cells change in batches
of 500 with one timing update each, and the cells of a batch that leave a path under 15 ps
go back and are tried again in smaller batches.

Sizes were tried and left out on the ``a1`` layout: smaller registers saved 0.20 mW more but
their clock nets, routed again, cut setup from +9.6 to +0.7 ps elsewhere, and smaller logic
cells saved 0.09 mW for a worst setup of +2.2 ps. ``repair_timing -recover_power`` changed no
cell masters. On ``a1`` the stage took the flow's estimate from 42.54 to 40.76 mW and SS
leakage from 1.84 to 0.74 mW.

Runs on the gated layout
------------------------

=====  ==============================================  ============  ===========  =====  =========
Run    Change                                          Std cells,    SS leakage   SLVT   Setup,
                                                       flow (mW)     (mW)                func mode
=====  ==============================================  ============  ===========  =====  =========
a3     no recovery                                     39.18         1.75         26.7%  +16.2 ps
a4     recovery judged with the flow's constraints     37.58         0.76         9.8%   -2.7 ps
a5     recovery judged with ``constraints/func.sdc``   37.58         0.76         9.9%   +14.2 ps
a10    setup repair in func mode, port margins         37.12         0.71         8.3%   +13.9 ps
=====  ==============================================  ============  ===========  =====  =========

``a4`` read +14.2 ps with the flow's constraints, where ``scan_en`` is free, and -2.7 ps in
sign-off's functional mode, which holds it low. The two differ on internal paths: with
``scan_en`` held, the scan flops take their functional arcs, and the logic behind them reads
up to 14 ps slower (``_086482_``, ``AO22x2``, 29.8 against 34.6 ps on one path into
``g_stage[3]``'s twiddle). The recovery stage now reads ``constraints/func.sdc``, and
``make flow_gate`` times the final database in each sign-off mode on its own
(``flow/check_modes.tcl``, which fails at -5.8 ps with 20 ps more uncertainty).

That exposed the same blind spot in every setup repair of the flow, which left the layout
before recovery at +3.5 ps in func mode (``a8``). ``repair_setup`` in ``flow/settings.tcl``
now holds ``scan_en`` low around each setup repair and frees it again for hold repair, so
that shift paths still get their hold buffers.

The views' flat timing then showed the result outputs at +2.8 ps and ``res_tready`` at +9.5
ps of setup, against +15.5 ps and more in the flow. The port budgets count from the register
nearest the mean clock arrival, and the one that the views' SDC names shares less of the
egress registers' tree than the flow's, which took about 14 ps of reconvergence credit. The
flow's own constraints now ask 20 ps more of the result stream (outputs at 410 ps, ready at
375 ps) and the recovery leaves port-path cells alone. Both went to +58.1 and +24.3 ps.

Two faults of the register copying came out on the way (``a7``, ``a8``): a scan chain's last
register was never copied, because its output also feeds ``scan_out``, and a copy of a copy
took names that already existed. A chain's scan output now moves to the last copy, and taken
names get a number.

Result
------

On ``a10`` the stage moved 1,478 registers from SLVT to LVT and 2,613 from LVT to RVT, and
12,672 and 12,505 logic cells, with the flow's func-mode setup at +13.9 ps and hold at +10.4
ps.
The flow's estimate by group, against 1.0 on the same flow:

===================  ======  ======  ======
Group (mW, TT)       1.0     a10     1.1
===================  ======  ======  ======
Registers            24.61   17.15   16.97
Clock tree           8.28    6.40    6.60
Logic                13.68   13.57   15.28
Standard cells       46.56   37.12   38.85
Leakage at SS        1.70    0.71    1.01
===================  ======  ======  ======

The 1.1 layout (``aec3f31``) adds the ECO round's setup repair with 20 ps in hand
(``signoff-03``), which put logic and SLVT back up. The stage adds about four minutes to the
flow. Sign-off gives 37.02 mW for the 1.1 standard cells, 4.7% under the flow's estimate.
