Route 1 and the first full run: the 128x64 register file abstract
=================================================================

Run ``route-01`` was the first detailed route (RTL of ``place-05`` with register copies by load
count). Its timing at global route was +12.6 ps setup and +5.2 ps hold. The router stopped with
3,349 violations::

    [WARNING DRT-9910] 3349 violations are left after 10 rounds; this layout does not close.
    [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

All of them lay on M4 and M5 at the pin edges of the ten ``fakeregfile_128x64`` macros
(x = 37, 52, 66, 82 and 98 um), and none at the 64x64, 32x46 or 256x64 macros. In the kit's
abstract of the 128x64 register file, the M4 supply bars run from x = 0.048 um, 24 nm from the
signal pins (x = 0 to 0.024 um), and every fourth pin lies level with a bar. That is closer than
M4 spacing allows, whatever wire lands on the pin. The 64x64 and 32x46 abstracts start their bars
at 0.096 um.

The flow now makes a run-time copy of the 128x64 abstract with the bars starting at 0.096 um and
ending 0.096 um short of the far edge, as the other register files have them
(``build/flow/views/fakeregfile_128x64.lef``, made by ``flow/flow.mk``). Size, signal pins and
obstructions are unchanged. Sign-off must read the same copy (``[[macro]] lef``).

Run ``flow-01`` then went from synthesis to GDS on ``b6379ad`` (70,699 cells, 13,073 registers,
16,456 um2 at synthesis). Timing is with both corners loaded, OCV and uncertainty in, on
extracted wires from detailed routing on.

=============  ========  ========  =========  ========  ====  ==========  ===========
Stage          WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC   Area (um2)  SLVT share
=============  ========  ========  =========  ========  ====  ==========  ===========
place          +27.9     0.0       (ideal)                    18,720      24.6%
cts            +8.9      0.0       +5.0                       19,016      23.6%
global route   +8.1      0.0       +5.5       3                19,068      22.8%
detail route   +11.2     0.0       +7.2                 0
eco            +11.0     0.0       +7.2                 0
final          +11.0     0.0       +7.2                 0     19,098      22.6%
=============  ========  ========  =========  ========  ====  ==========  ===========

Overflow counts gcell edges over their adjusted capacity, all of which still had free tracks.
The routed design holds 81,207 logic cells. One register is over 24 loads after the repairs,
``u_fft.g_stage[3].g_twiddle.u_twiddle.g_lane[0].sine[24]`` (26, a twiddle ROM output), so
the clock tree stage now makes copies by load count as well. IR drop was not analysed,
and signoff has not yet run on the routed database. The macros' timing rests on their
typical-only views, so every slack here is an estimate.
