eco-05: the trial change on the 2.1 layout
==========================================

The trial change of ``eco/trial`` (a threshold factor of 0 read as 255, eight ``factor``
registers of the detector) went through the metal-only ECO stage on the routed release 2.1
layout in ``build/flow/final`` (DEF sha256 ``d76ee22decd3``, flow of ``212317e``).
``make eco_trial PNR_THREADS=4 SYNTH_THREADS=4`` patched a copy of the RTL, synthesized it with
the project's synthesis script, ran the stage and then sign-off's ``frozen``, ``equiv`` and
``routing`` with ``[frozen]`` against that DEF. The layout was not built again.

All three patches still apply to the 2.1 files. We changed only the comment and ``reason`` of
``signoff.patch``, which named the 2.0 layout and now name the base by its place. Timing in this
record is the stage's own, at SS and FF on its extraction, unless it names sign-off. The base's
figures come from the same commands run on the base's database.

The first run failed and the second lost setup slack, and we fixed a fault of the stage for
each. The third run is the one kept, on ``212317e`` with those fixes.

Cause
-----

The first run stopped in the stage's routing (``flow/metal_eco_route.tcl``), where the router
found no access point for the pin ``eco_anchor_2``.

Net ``_004302_`` (``ro_factor[1]``) gained pins at ``spare_067`` and ``spare_071``, about 18 um
apart, so each group got a tap of its own. The first tap took the net's only wire of 0.5 um or
more on M2 to M4 (0.65 um of M3) and the stubs that meet it. The second tap was left with the
18 by 18 nm M2 landing of a via under the first tap's M3 wire, and the router found no access
to it.

With that fixed, the second run passed all three groups, but the stage's timing was worse than
the base's::

    metal_eco: held layers: worst setup slack through them -28.9 ps (_004360_), largest ratio 2.05 (_012811_)
    worst slack max -28.9
    tns max -413.6

Every failing path ran through the output nets of ``factor[4]`` and ``factor[5]``, and the worst
20 of the 26 failing endpoints were bits of the detector's ``product``. For these two registers
and ``factor[0]`` the stage found no patch point and put an XOR at D, with a copy of the base's
cone built from spares. That copy reads each register's own output, so ``factor[4]``'s QN net went
from 2.1 fF and 3 loads to 10.3 fF and 5 loads, with two spare pins 10 and 23 um away. Its QN
delay rose from 72.7 to 113.9 ps and the next gate's from 48.0 to 64.1 ps, which took the product
path from +28.7 to -28.9 ps. On 2.1 the D gates of exactly these three registers read the flow's
register copy ``ro_start$_DFF_P__copy1``. The patch search took that copy as an input independent
of ``ro_start``, so no net of the D gate could carry the change.

Fix
---

* ``flow/metal_eco_route.tcl``: when every wire of 0.5 um or more on a net is already another
  tap's, the next group of pins joins the last tap instead of taking a short wire. It already
  did so when no wire was left. In the kept run ``_004302_`` needed this again, and its two
  groups share ``eco_tap_0``.
* ``flow/metal_eco.py``: in the cones step, the output of a register copy (``NAME_copyN``) is read
  as its original's net on the same pin. The copies' nets are also listed among that signal's
  copies, so a new gate loads the copy nearest to it and the original's fanout stays as the
  cloning left it. With this, all eight registers are patched at a net of their D gate, as on
  2.0. No new gate of this change reads ``ro_start``, so the second part was not exercised.

The stage's own tests (``tests/test_metal_eco.py``) pass.

Results
-------

::

    PASS  frozen       17 of 17 items passed, 133 s
    PASS  routing      6 of 6 items passed, 345 s
    PASS  equiv        6 of 6 items passed, 371 s

``frozen`` found 0 cells added, removed, resized or moved, no change to ports, pins, pin order,
outline, base layers or clock tree, none on M5 to M9 or V4 to V9, and 60 nets routed again.
``routing`` found 0 of 83,822 signal nets open and 0 shorts or rule violations. ``equiv``
proved 14,358 registers' next states and 67 outputs equal to the trial's synthesis with
``scan_en`` at 0.

=================================  ======================  ===================  ======================
Figure                             Base 2.1                Second run           Kept run
=================================  ======================  ===================  ======================
Registers patched at a net         none                    5 of 8               8 of 8
Spares used                        none                    49 gates             31 gates, no flop
Taps                               none                    3                    2
Nets routed again (``frozen``)     none                    86                   60
New wire on M1 to M4               none                    1,112.9 um, 1,270    838.7 um, 902 vias
                                                           vias
Worst setup, SS                    +8.1 ps                 -28.9 ps             +8.1 ps (the base's
                                                           (``product[20]``)    endpoint)
Total negative slack               0                       -413.6 ps            0
Failing setup endpoints            0                       26                   0
Worst hold, FF                     +8.8 ps                 +8.8 ps              +8.8 ps
Worst setup into ``factor``        +282.6 ps               +22.5 ps             +97.9 ps
                                   (``factor[4]``)         (``factor[0]``)      (``factor[7]``)
=================================  ======================  ===================  ======================

The 31 gates are 12 INV, 8 AOI21, 7 NAND2, 3 NOR2 and 1 BUF from eight clusters, 0.4 to 26.9 um
from their farthest loads. The buffer carries ``ro_factor[0]`` to three new pins. The edit made
291 changes, 31 new nets, 27 nets routed again whole and 2 taps. The new wire is 1.03 times the
half-perimeter of its pins, the scan chains are as before, and the worst path through the new
nets keeps +97.9 ps. That path runs from ``ro_factor[1]`` through six spare gates and the base's
AO32 into ``factor[7]``. The worst setup endpoint is the base's own (an accumulator SRAM's
``wd_in[43]``). Sign-off measured the base at +14.4 ps on its own extraction. ``make eco_trial``
took 7 min 41 s with 4 threads.

Not checked
-----------

* Sign-off's ``slack``, ``parasitics``, ``antenna``, ``drc``, ``lvs``, ``electrical`` and
  ``power`` did not run on the result.
* ``equiv`` compares with ``scan_en`` at 0 and leaves out ``scan_out``. The stage's own scan
  check found the 16 chains as before.
* The fanout report did not run on the result. The change adds no load to ``ro_start`` or its
  copies.
* The bench did not run the trial's case on the 2.1 RTL, and ``gen_case.py`` was not run again.
