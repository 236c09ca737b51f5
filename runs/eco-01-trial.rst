ECO 1: the trial change through the metal-only ECO stage
========================================================

The trial change of ``eco/trial`` (a threshold factor of 0 read as 255, eight ``factor``
registers of the detector) went through ``make metal_eco`` on the 1.2 layout, in a copy of
the project with the trial's patches, and sign-off judged the result there with
``[frozen]`` against the released DEF. The last run (``make eco_trial`` on ``db1207a``'s
tree, the layout of ``signoff-04``) passed every check it ran::

    PASS  frozen       17 of 17 items passed, 177 s
    PASS  lvs          7 of 7 items passed, 284 s
    PASS  routing      6 of 6 items passed, 512 s
    PASS  slack        36 of 36 items passed, 577 s
    PASS  power        3 of 3 items passed, 745 s
    PASS  equiv        6 of 6 items passed, 849 s
    PASS  drc          3 of 3 items passed, 1150 s
    PASS  rtl          7 of 7 items passed, 1364 s

``frozen`` found 0 cells added, removed, resized or moved, no change to ports, pins, pin
order, outline, base layers or clock tree, and none on M5 to M9 or V4 to V9. 44 nets were
routed again. Setup stayed at +16.8 ps and hold at +7.6 ps, power at 221.64 mW, with 0
router violations, opens or shorts.

Attempts
--------

Each attempt ran the stage on the same base and timed its result with the flow's extraction
in the functional mode at SS, where the base reads +12.3 ps.

=====  ===================================================  ======  ============================
Run    Stage                                                Spares  Worst setup, flow extraction
=====  ===================================================  ======  ============================
a1     new cones mapped whole, signals tapped at drivers    49      -112.7 ps
a2     taps at the nearest buffered copy, fanout limit 4    46      -62.0 ps
a3     patch: old D net XOR the difference of the cones     16      +12.3 ps (the base's own)
=====  ===================================================  ======  ============================

In ``a1`` synthesis read ``ro_start`` straight from its register, which then drove 19 loads
across the detector (37.7 fF, 336 ps). In ``a2`` that moved to the buffered copies, but each
``factor`` register fed its own new cone, and the tap on its output (6.6 fF) slowed the
register's path into the multiplier by 35 ps. In ``a3`` the difference of the new and old
functions is ``ro_start & (ro_factor == 0)``, eight gates shared by all registers, and each
register takes its old D net XOR that difference: the registers' outputs carry no new load.

Two sign-off runs on ``a3`` failed, and each failure changed the plan or the stage:

- Run 1: ``frozen`` could not read the base, because a spare tie cell and its net shared a
  name (``spare_000_tie0``). The tie nets became ``spare_NNN_level0`` and ``level1`` in the
  base (``4a3d4bd``). ``routing`` found 6 shorts between the difference net and the tie nets
  at the XOR pins: a via left over the untied pin had two wires on its other layer as
  neighbours. The stage now trims a via that joins nothing on one of its layers.
- Run 2: ``lvs`` found one short, where a tie net's M2 trunk ran over an XOR pin that the
  trial untied, so the new net could reach the pin only through it. The tie nets cross
  between a cluster's two rows on M4 (327 of 420 did in a try with a tie pair on each row,
  which was dropped), so they could not move on M2 and M3. The stage now routes a changed
  net again whole when it lies on the ECO's layers alone, and those are M1 to M4.

Spares used
-----------

All 16 lie in six clusters of the detector, at most 18 um from the farthest register or spare
that they drive (``build/metal_eco/spares_used.tsv``):

================================  ======  ============================
Spares                            Count   Farthest load
================================  ======  ============================
XOR2, one at each register        8       3.7 to 17.9 um
NAND2 and NOR2, the difference    8       0.3 to 18.0 um
================================  ======  ============================

The changed wires lie on M1 (via enclosures only), M2, M3 and M4, with V1 to V3: 27 nets
routed again whole, 16 new nets and one tap on ``ro_start``'s register output. Holding M4
as well would have left the trial unroutable where a tie net crosses an untied pin.
