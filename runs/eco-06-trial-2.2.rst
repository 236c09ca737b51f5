eco-06: the trial change on the 2.2 layout
==========================================

The trial change of ``eco/trial`` (a threshold factor of 0 read as 255, eight ``factor``
registers of the detector) went through the metal-only ECO stage on the routed release 2.2
layout in ``build/flow/final`` (DEF sha256 ``09ecd743``, built from ``b56f45d``).
``make eco_trial PNR_THREADS=4 SYNTH_THREADS=4`` patched a copy of the RTL, synthesized it with
the project's synthesis script, ran the stage and then sign-off's ``frozen``, ``equiv`` and
``routing`` with ``[frozen]`` against that DEF. The layout was not built again, and no file of
``eco/trial``, the stage or the flow was changed: all three patches apply to the 2.2 files as
they stand. Timing in this record is the stage's own, at SS and FF on its extraction. The run
took 9 min from the RTL copy to sign-off's report, beside a DRC run and the power estimate.

Results
-------

::

    PASS  frozen       17 of 17 items passed, 169 s
    PASS  routing      6 of 6 items passed, 408 s
    PASS  equiv        6 of 6 items passed, 432 s

``frozen`` found 0 cells added, removed, resized or moved, no change to ports, pins, pin order,
outline, base layers or clock tree, none on M5 to M9 or V4 to V9, and 57 nets routed again.
``routing`` found 0 of 86,128 signal nets open and 0 shorts or rule violations. ``equiv``
proved 14,309 registers' next states and 67 outputs equal to the trial's synthesis with
``scan_en`` at 0.

=================================  ======================  ======================
Figure                             2.1 (``eco-05``)        2.2
=================================  ======================  ======================
Registers patched at a net         8 of 8                  8 of 8, each as the net
                                                           OR a function
Spares used                        31 gates, no flop       28 gates, no flop
Taps                               2                       1
Nets routed again (``frozen``)     60                      57
New wire on M1 to M4               838.7 um, 902 vias      609.2 um, 814 vias
Worst setup, SS                    +8.1 ps (the base's)    +8.1 ps (the base's)
Worst hold, FF                     +8.8 ps                 +8.4 ps (the base's)
Worst setup through the new nets   +97.9 ps                +145.8 ps
=================================  ======================  ======================

The 28 gates are 10 INV, 8 AOI21, 6 NOR2 and 4 NAND2 from eight clusters, 0.3 to 16.2 um from
their farthest loads. The new wire is 1.04 times the half-perimeter of its pins, and the scan
chains are as before (16 chains, 8 hops gain loads, no spare flop in a chain changed).

Not checked
-----------

* Sign-off's ``slack``, ``parasitics``, ``antenna``, ``drc``, ``lvs``, ``electrical`` and
  ``power`` did not run on the result.
* ``equiv`` compares with ``scan_en`` at 0 and leaves out ``scan_out``. The stage's own scan
  check found the 16 chains as before.
* The bench did not run the trial's case on the 2.2 RTL.
