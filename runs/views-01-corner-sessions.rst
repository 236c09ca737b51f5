Hand-off views 1: one corner a session
======================================

The Liberty views feed the modem's timing, so a fast view that carried slow delays
would hide hold misses there. ``make views`` already writes each corner in a session
of its own. The result was checked on the layout of ``faecd9d``, with two
further causes of a wrong view.

The two views differ as corners should. At the smallest input slew and load, ``clk``
to ``res_tvalid`` is 416 ps in the SS view and 243 ps in the FF view, and the clock
tree insertion on the ``clk`` pin is 283 to 331 ps against 172 to 201 ps.

The functional SDC gives every input, ``clk`` among them, a ``BUFx2`` driver. The
FF view was written once more from a copy of the SDC without ``set_driving_cell``. The two
Liberty files were identical byte for byte, so the driver does not enter the arcs and
the SDC stays as it is.

Each view's minimum period (707.2 ps at SS) is the period less the worst internal
setup slack. That slack was 1.76 ps in a timing session with the SS libraries, the
functional SDC and the flow's own SPEF. The path ends at a twiddle register of stage 3::

    worst slack max 1.76
    u_fft.g_stage[3].g_twiddle.u_twiddle.g_lane[1].i_sine_low[21]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)  993.30  991.53    1.76 (MET)

Sign-off's own extraction gives the same layout +14.0 ps (``signoff-02``). The views
keep the flow's extraction, which is the more pessimistic of the two here.

==================================  ==========  ==========
Figure                              SS view     FF view
==================================  ==========  ==========
clock tree insertion, min to max    283-331 ps  172-201 ps
``clk`` to ``res_tvalid``           416 ps      243 ps
``clk`` to ``re_tready``            482 ps      271 ps
hold at ``re_tvalid``               105 ps      101 ps
minimum period                      707.2 ps    414.3 ps
==================================  ==========  ==========

Not checked: the views were not read back into a timing run of a modem top level,
since there is none here, and the SS view was not written a second time without the
driver.
