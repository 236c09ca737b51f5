Placement 3 and 4: the scan enable's budget in the flow
========================================================

Runs ``place-03`` and ``place-04``, on the netlist of ``place-01``. Between ``place-02`` and
``place-03`` the combine-buffer banks were turned to face the middle of their share, where the
combiner's and the drain's bank muxes form one cloud of logic (see ``place-03-macro-facing``).

``place-03`` came out at -60.7 ps with a TNS of -6,077 ps. Of its 82 failing ends, 71 started at
``scan_en``::

    u_fft.g_stage[3].u_commutator_mid.u_lane1_line.g_flops.stage[2]  scan_en  -32.5  wire 92.3  distance 311 um
    u_fft.g_stage[3].g_twiddle.u_twiddle.g_lane[1].q_cosine_low      scan_en  -32.1  wire 96.9  distance 320 um

The flow's own constraints leave ``scan_en`` free, so that shift hops behind the clock gates get
hold repair. With the functional 285 ps input budget, its buffer tree had about 370 ps to reach
flops 330 um away, and the repair spent itself there. In functional mode ``scan_en`` is held low
by case analysis at sign-off, and in shift mode it has 6 ns after the tester's 40%. Its
paths get two functional cycles in ``constraints/flow.sdc`` (``set_multicycle_path -setup 2``, hold at
the same edge), which is still far tighter than shift, with the reason written above it.
Sign-off's mode files are unchanged.

=========  ========  =========  ==========  ==============
Run        WNS (ps)  TNS (ps)   Area (um2)  SLVT share
=========  ========  =========  ==========  ==============
place-03   -60.7     -6077.4    18,061      22.8%
place-04   +13.7     0.0        18,046      33.0%
=========  ========  =========  ==========  ==============

In ``place-04`` the repair used SLVT up to the flow's own limit of 33%. The limit script sent 1,125
SLVT cells with the most slack back to LVT and repaired again without SLVT::

    Vt: 1125 SLVT cells back to LVT, to hold SLVT at 33.0% of 75136 cells
    worst slack max 13.7
