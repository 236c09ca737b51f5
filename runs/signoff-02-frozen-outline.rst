Sign-off 2: the frozen outline with the new grid
================================================

``make signoff`` ran on the working tree of ``faecd9d``, whose layout flow rebuilt
``build/flow`` from synthesis with the frozen outline and the grid of run ``ir-02``. The
synthesized netlist was the same file as before, so the layout changed only from the power
grid on. The make target first ran the equivalence check, the layout reports, the reset
checks and the scan shift simulation, which all passed, and then the whole sign-off run::

    PASS  slack        36 of 36 items passed, 677 s
    PASS  routing      6 of 6 items passed, 1366 s
    PASS  ir           2 of 2 items passed, 1846 s
    PASS  drc          3 of 3 items passed, 2355 s
    PASS  mutants      2 of 2 items passed, 2556 s
    SIGNOFF PASS centaury_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    setup/func/SS  0.014008 ns (at least 0), res_tready to u_back.u_egress.pending[0]$_DFF_P_/D
    drop/VDD       2.5197 % (at most 3), 17.6 mV at ...g_stage[2]...g_32x46.u_macro (164.704, 9.648)
    drop/VSS       2.4576 % (at most 3), 17.2 mV at ...g_stage[2]...g_32x46.u_macro (164.704, 8.88)
    port_skew/func/SS/clk  0.010213 ns (at most 0.03545); 0 of 185 port registers over

It took 55 minutes with four jobs. ``signoff/pending`` is empty.

===============================  ===============  ===============
Figure                           ``signoff-01``   ``signoff-02``
===============================  ===============  ===============
Verdict                          FAIL (ir)        PASS
Setup, func, SS                  +20.5 ps         +14.0 ps
Hold, FF                         +7.2 ps          +6.6 ps
Static drop VDD / VSS            6.27% / 7.57%    2.52% / 2.46%
Power on the workload            231.3 mW         230.3 mW
Placed logic cells               80,447           79,833
Utilization                      71.3%            70.4%
Signal wire on M7                19.2 mm          16.3 mm
All signal wire                  408.0 mm         400.2 mm
Router violations                0                0
===============================  ===============  ===============

The worst setup path now starts at ``res_tready``, whose 355 ps input budget leaves the
egress 14 ps. The denser M7 straps took 3 mm of signal wire off M7 and cost 6.5 ps of setup
in sign-off. Power, drop and every path through an SRAM pin rest on the kit's typical-only
macro views and the specification's fixed macro powers, so they are estimates.

Not judged: ``frozen`` and ``rebuilt`` (no ECO configuration), ``antenna`` (ASAP7 has no
antenna rules), ``levels`` (one level), ``faults`` (no planted faults configured). The DRC
deck ran on 60 of the die's 297 windows, as sign-off chooses.
