Sign-off 4: the release 1.2 layout with spare cells
===================================================

One whole run of ``signoff run --record`` decided the 1.2 layout, on a clean clone of
``4a3d4bd`` beside the lock, after ``make final equiv reports reset_x reset_random
scan_shift``. It took 44 minutes and ended in SIGNOFF PASS::

    PASS  structure    6 of 6 items passed, 65 s
    PASS  slack        36 of 36 items passed, 844 s
    PASS  mutants      2 of 2 items passed, 1890 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 26 s
    SIGNOFF PASS centaury_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks passed on the same layout: equivalence (rtl and copies), the
four-state and random-start reset with the clock gate check, the scan shift through the 16
chains with the 210 spare flops in them, and the latency, fanout, clock, Vt, floorplan and
spare reports. An earlier clone of ``384b6ac`` was stopped in its flow once the trial ECO's
sign-off showed that each spare tie cell and its net shared a name, which a netlist read back
from the DEF cannot hold (``eco-01``).

=========================  =============  =============
Figure                     1.1 (aec3f31)  1.2 (4a3d4bd)
=========================  =============  =============
Setup, SS                  +17.3 ps       +16.8 ps
Hold, FF                   +9.5 ps        +7.6 ps
Power                      222.58 mW      221.64 mW
Standard cells             37.02 mW       36.08 mW
Registers                  16.46 mW       17.39 mW
Clock tree                 6.44 mW        6.68 mW
Logic                      14.13 mW       12.01 mW
Cell leakage, TT           0.15 mW        0.11 mW
Placed logic cells         87,884         80,820
Cell area                  12,573 um2     12,150 um2
SLVT share                 12.3%          10.6%
Port skew, SS (sign-off)   9.6 ps         21.2 ps
Port skew, own             -6.9 to +6.7   -0.5 to +22.2 ps
IR drop, VDD / VSS         2.53 / 2.46%   2.52 / 2.45%
Coverage                   100%, 99.4%    100%, 99.4%
Mutants                    28/30, 20/20   29/30, 20/20
=========================  =============  =============

Cost of the spare cells
-----------------------

The 1,680 spare and tie cells take 214.3 um2, 0.8% of the core, and 1.9% of the placed
logic cells. Sign-off's power table gives them 0.372 mW on the workload: 0.360 mW in the 210
flops' clock pins and 0.012 mW of leakage in the gates. The clock tree grew by 0.24 mW with
the flops among its sinks. At SS the gates leak 0.079 mW by the flow's estimate.

The standard cells still came out 0.94 mW under 1.1, because the ECO round's margin repair
found no step worth its area on this layout and left the cells as routed. In 1.1 it had
added 0.73 mW and most of the 14,533 repair cells. That put setup 0.5 ps and hold 1.9 ps
under 1.1, and left 4,463 repair cells:

=================================  =======  =======
Placed logic cells, by origin      1.1      1.2
=================================  =======  =======
From synthesis, as resized         63,537   65,087
Repair buffers and rebuilt logic   14,533   4,463
Hold buffers                       6,993    6,972
Register copies                    1,361    1,360
Clock tree buffers                 1,184    981
Port buffers                       169      170
Clock gates                        107      107
Spare and tie cells                0        1,680
All                                87,884   80,820
=================================  =======  =======

The counts come from the final netlists by instance name (``clkbuf_``, ``hold``, ``input``
and ``output``, ``_copy``, ``spare_`` and the repair's own names). Sign-off's synthesized
count of 66,927 leaves buffers and ties aside.

The west port registers moved: ``u_front.u_ingress.pin_beat[13]`` takes the edge 22.2 ps
after the mean at SS, against 6.7 ps in 1.1. Both bars hold (30 ps own, 35.45 ps in
sign-off), but the RE inputs now need 5 ps more than a modem tree balanced to the model's
insertion gives at FF (``doc/integration.rst``, Hold at the inputs).

The DRC of the default draw passed with 60 windows. No further draw was run on 1.2.
