eco-04: the trial change on the 2.0 layout
==========================================

The trial change of ``eco/trial`` (a threshold factor of 0 read as 255, eight ``factor``
registers of the detector) went through the metal-only ECO stage again, now on the routed
2.0 layout (625 ps) in ``build/flow/final``. ``make eco_trial PNR_THREADS=4 SYNTH_THREADS=4``
patched a copy of the RTL, synthesized it with the project's synthesis script, ran the stage
and then sign-off's ``frozen``, ``equiv`` and ``routing`` with ``[frozen]`` against the 2.0
DEF. ``rtl.patch`` and ``signoff.patch`` were made again for the 2.0 files. Timing in this
record is the stage's own, at SS on its extraction, unless it names sign-off.

The layout was a 2.0 layout of the flow on ``ed76bc0`` (run ``flow-2.0-h``), from before the
pins were held at release 1.3's places and the ECO round sized the port registers' leaves.
The stage was not run again on the released layout of ``1ca061c``.

Cause
-----

The first run stopped at the marker check, on five Min Area markers of tapped nets::

    metal_eco: marker line 349: Min Area on M4 at (181.429 47.232) - (181.475 47.256), net:_029435_: off the pin and wires of eco_tap_6
    metal_eco: markers FAIL, 5 in build/eco_trial/eco/route_drc.rpt are not a tap on its own net

The patch moves the A2 and A3 pins of the AO32 gates in front of the ``factor`` registers
off their old input nets. On five of those nets the branch to the two pins went up to M5 for
a jog and came down again. The trim removed the M4 wire after the jog but had to keep the M5
wire and both V4 vias, since M5 and V4 are held. The lower via was left with its 46 by 24 nm
M4 landing alone, under M4's minimum area of 0.002 um2.

Fix
---

* The trim now keeps the trimmed M4 wire under such a via whole. A first try kept only the
  60 nm that the area needs, and its new line end met a clock via on the next track::

      metal_eco: marker line 10: Corner Spacing on M4 at (188.196 46.824) - (188.197 46.848), net:_029434_ net:clknet_0__014511_: not a tap on its own net

  The whole wire ends where the base's wire ended, so it brings no line end that the base
  did not have. Five wires stay: four of 3.6 to 7.6 um, dead at the far end, and one of 9 nm
  that keeps the base's patch beyond it (``test_jog_to_held_layer``).
* The rule of twice the spacing on the new nets was dropped, as below.

The spacing rule
----------------

Both routings below started from the same trimmed DEF. Runs are wires of 0.3 um or more, and
a run lies one pitch from another wire where another net's shape runs beside it at the layer's
spacing.

============================================  ====================  ==================
Routing                                       With the rule         Without (kept)
============================================  ====================  ==================
New wire on M1 to M4                          800.4 um, 1,433 vias  657.2 um, 895 vias
Written with the rule                         581 um (73%)          none
Tapered 1 um or more from every pin           98 um                 none
Runs with the rule closer than twice spacing  0 of 495              none
M3 runs one pitch from another wire           57 of 317             126 of 138
M4 runs one pitch from another wire           47 of 303             121 of 143
Worst setup through the new nets              +136.1 ps             +148.5 ps
Worst setup of the layout                     -6.9 ps               -7.2 ps
============================================  ====================  ==================

Unlike run ``eco-03``, the router wrote most of the new wire with the rule here and kept it
exactly there. It gave up the rest, 219 um, and wrote it as TAPER, and 98 um of that lies
1 um or more from any pin, where a taper does nothing for pin access. With the new nets routed first that fell to 42 um but did not end, and the
router has no setting that holds the rule. Making the rule hold therefore needs more than a
small change, so the rule and every claim of it were taken out. The worst path of the kept
routing is the base's port path into ``pin_beat[24]``, which the change does not touch, and
the paths through the new nets keep over 130 ps in both, so the 0.3 ps between the two
layouts does not measure the rule (``eco-03`` found such shifts on unchanged paths).

Results
-------

::

    PASS  frozen       17 of 17 items passed, 156 s
    PASS  routing      6 of 6 items passed, 384 s
    PASS  equiv        6 of 6 items passed, 577 s

``frozen`` found 0 cells added, removed, resized or moved, no change to ports, pins, pin
order, outline, base layers or clock tree, none on M5 to M9 or V4 to V9, and 64 nets routed
again. ``routing`` found 0 opens, shorts and rule violations. ``equiv`` proved 14,389
registers' next states and 67 outputs equal to the trial's synthesis with ``scan_en`` at 0.

================================  ======================  =============================
Figure                            Base 2.0                Trial
================================  ======================  =============================
Spares used                       none                    32 gates, no flop
Worst setup, flow, SS             -6.6 ps (pin_beat[24])  -7.2 ps (the same endpoint)
Total negative slack              -12.7 ps                -14.4 ps
Worst hold, flow                  +4.4 ps                 +4.6 ps
Worst setup into ``factor``       +251.7 ps               +148.5 ps (``factor[7]``)
================================  ======================  =============================

The 32 gates are 12 INV, 8 NOR2, 8 AOI21 and 4 NAND2 from ten clusters, 0.3 to 36 um from
their farthest loads, against 16 gates on the 1.2 layout. The edit made 312 changes, 32 new nets and 25
routed again whole, and 7 taps. The new wire is 1.05 times the
half-perimeter of its pins, and the scan chains are as before. The path into ``factor[7]``
crosses six spare gates from ``ro_factor[4]``.

Not checked
-----------

* Sign-off's ``slack``, ``parasitics``, ``antenna``, ``drc``, ``lvs`` and ``power`` did not run.
  The base's own flow setup is negative on the RE input ports at 625 ps, which is outside the
  stage.
* The bench did not run the trial's case on the 2.0 RTL. ``gen_case.py`` was fixed to leave
  the ``reconfigured`` flag out of its comparison and then rebuilt the case from the patched
  model, and it still stops on the unpatched model.
