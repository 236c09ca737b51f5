eco-03: the flag's tap on the clock gate enables' shared decode
================================================================

Commit ``6c2274b``, release 1.2's base with the 1.3 change, ``make final``. Timing in this
record is OpenSTA at SS on the stage's own extraction (the flow) unless it names sign-off.

Cause
-----

``signoff-05`` missed the setup goal at the enable of TRP 1's first context clock gate::

      Cap     Slew    Delay     Time   Description
     15.32   123.3     83.7    715.7 ^ _072679_/Y (AND2x2_ASAP7_75t_R)
     10.49   165.4    122.8    838.5 ^ _090095_/Y (AO21x1_ASAP7_75t_R)
             166.2      6.7    845.2 ^ u_front.u_config.g_context[1].g_gate[0].u_clock_gate.u_icg/ENA
                                12.4   slack (MET)

The AND2x2 is the parser's beat-0 decode, which ``configure_event`` takes as its next state.
It sits at x = 128 um and drives an M6 trunk to the eight enable gates at x = 175 um, whose
outputs run back 50 um to their clock gates at x = 125 um. The enables share the decode's
load: in the flow each fF on it cost every enable about 5 ps (3.3 fF cost 16 ps, below). The
flag's tap added the register's D pin and its wire.

The tap's wire looped. The stage joins a tap to the nearest wire of its net of 0.5 um or more
on M2 to M4, here the 2.1 um of M4 above the driver. The base's V34 at that wire's west end
shut the end nearest the register, so the router left from the east end and came back: 5.5 um
of wire for 2.8 um between the pins, and a loop of M4 on the track beside the decode's own.

Change
------

* The tap's pin now also takes the net's shorter wires (0.1 um or more, so no patch) that meet
  the chosen wire. The tap leaves from the M3 stub above the driver's pin and runs 2.6 um
  straight up M3 to the register's D pin.
* New pins of one net more than 15 um apart get a tap each, each to its nearest wire, and the
  marker check gives a marker to the tap on whose pin or wires it lies
  (``test_two_taps_on_one_net``, which the previous check fails). In the release layout every
  tapped net has one group of pins, so this does not change it.

============  ==========  ================  ================
Enable        Base 1.2    ``signoff-05``    This run
============  ==========  ================  ================
TRP 0         +49.5 ps    +40.8 ps          +44.0 ps
TRP 1         +19.2 ps    +10.8 ps          +13.8 ps
TRP 2         +49.7 ps    +40.2 ps          +44.0 ps
TRP 3         +33.2 ps    +24.2 ps          +26.9 ps
TRP 4         +41.0 ps    +33.0 ps          +35.8 ps
TRP 5         +26.1 ps    +8.9 ps           +13.0 ps
TRP 6         +66.9 ps    +57.6 ps          +60.2 ps
TRP 7         +25.3 ps    +21.4 ps          +20.2 ps
============  ==========  ================  ================

The decode net carries 9.27 fF of wire here, against 8.76 fF in the base. A sign-off run of
``slack`` alone on this layout read +14.9 ps at SS (TRP 1's enable) and hold +7.6 ps at FF;
``signoff-06`` is the whole run.

Tried and dropped
-----------------

* Moving the two weakest enable gates (TRP 1 and 5, AO21x1 RVT) onto the free AO22x1 SLVT spares
  6 and 8 um from them, B2 tied high, each driving the enable's own wire while the base gate's
  output was left open. The same gates in SLVT put both enables above +64 ps in a what-if. But
  the spares' taps added 3.3 fF to the decode, which cost every other enable 16 ps (TRP 3 at
  +7.8 ps), and their taps on the per-TRP decode nets cost ``ro_factor`` 14 ps. The first try
  joined the decode's three new pins, 55 um apart, with one tap at their centre (-33 ps); that
  gave the per-group taps above.
* Taps, instead of routing again whole, for nets that only gain pins. The spare flops' scan
  nets are routed again whole, and two of them now run beside the TRP 5 enable's M4 wire, one
  at one pitch for 8.7 um and one at three pitches for 12.6 um, which adds about 1 fF to it. With
  taps the router found no access point for one tap's pin (DRT-0073). Not pursued; the TRP 5
  enable holds +13.0 ps in the flow.

Finding: the spacing rule
-------------------------

The stage gave every new and tapped net a rule of twice the layer's spacing. The router did
not keep it: every segment of those nets was written as TAPER (the default rule), and in this
layout 429 of the 529 M4 runs of 0.3 um or more of the changed nets, and 256 of 402 on M3, lie
one pitch from another wire (1,058 um along base wires on M4). The gain that ``eco-02`` saw in
its fifth run came with the rule but not from the spacing it names; that record and the README
now say so. The rule was dropped in run ``eco-04``, which found the router giving it up on
about a quarter of the new wire of the trial change.

Finding: extraction outside the change
--------------------------------------

The transform's path to ``g_stage[1]...g_lane[1].i_cosine_high[13]`` read +17.9 ps on the
``signoff-05`` layout and +15.3 ps on this one in sign-off's timing, though none of its nets
changed and the nearest changed net lies about 20 um away. In the flow's timing the
difference sits in the first net of the path,
``u_fft.g_stage[1].u_column_even.lane1_out[0]$_DFF_P__copy2_q``, whose wires are the same in
all three layouts: the flow's extraction gives it 7.54, 8.34 and 8.97 fF on the base and the
two 1.3 layouts, and sign-off's 8.69 fF on this one (its extraction of ``signoff-05`` was not
kept). Sign-off's extraction repeats exactly on one layout (``signoff-06``, the release run
and the run of ``slack`` alone give the same value), so the figure moves with the layout as a
whole and not by chance. Its cause was not found; a change of a few ECO nets can move an
unchanged path by a few ps.

Stage figures
-------------

11 new registers on spare flops and 68 spare gates, as before. Held layers: 128 nets routed on
M1 to M4, 2,371 um of wire against 2,134 um of pin half-perimeter (1.11), 2,183 vias. Scan:
16 chains as before, 29 hops gain loads. The flow's worst setup +4.9 ps (its own extraction;
the base reads +2.8 ps there), hold +7.6 ps. Two runs of the stage on the same inputs gave the
same DEF and GDS.
