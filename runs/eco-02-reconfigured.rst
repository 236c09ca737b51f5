ECO 2: the reconfigured flag on release 1.2's spares
=====================================================

Release 1.3's change went through the metal-only ECO stage on the base rebuilt from release
1.2's RTL, whose GDS and DEF matched the 1.2 release's sums (``eccaca26c1e5...`` and
``0a4d5dedc041...``). Four versions of the RTL and five changes to the stage were needed
before the result met the flow's own timing and sign-off's ``routing``. Each run below is
the whole stage at 8 threads, about 5 minutes, judged by the stage's final timing (flow
extraction, SS) and, from the fourth on, by sign-off's ``frozen``, ``routing``, ``lvs`` and
``equiv`` in folders of their own.

Flags that decode the head
--------------------------

The first RTL set each TRP's flag from the head of the stream in the same cycle as the
parser. The stage took 9 spare flops and 119 gates, and the first run put every new flop in
the cluster at the origin, because a new register's place came only from gates whose inputs
were already placed. With the place taken from the cone's placed inputs and loads, the flops
landed 13 to 55 um from their loads, but the path from the ingress buffer to a flag crossed
12 spare gates::

    Startpoint: u_front.u_ingress.buffered[0]$_DFF_P_
    Endpoint: spare_034_flop0 (rising edge-triggered flip-flop clocked by clk)
      88.6  730.9 v spare_033_ao0/Y (AO22x1_ASAP7_75t_SL)
      ...
       0.6 1079.2 ^ spare_034_flop0/D (SDFHx1_ASAP7_75t_R)
         -93.1   slack (VIOLATED)

The spare flops see the edge 50 ps earlier than the ingress registers (315 against 365 ps
at SS), which the path pays in full.

Registered events
-----------------

The second RTL registered each context and clear event first and set the flags a cycle
later. The flags' paths met timing, and the worst path moved to ``res_tdata[5]``, whose patch
was an XOR at its D pin driven by logic that read ``res_tready``::

     46.9  775.8 ^ res_tready (in)
     69.6  887.3 v spare_098_nor1/Y (NOR2x1_ASAP7_75t_SL)
     ...
     25.4 1047.5 ^ spare_089_xor0/Y (XOR2x1_ASAP7_75t_SL)
         -76.1   slack (VIOLATED)

The stage now tries each input net of a changed register's D gate as the patch point. The
AO32 in front of ``res_tdata[5]`` passes its A1/A3 net (the next word's data) wherever
``res_tready`` or an idle stage selects it, so the change can go there with ``res_tready``,
``shown`` and the register's own output ignored. The port was also one input under two
names (the port and its buffer), which the cone reader now maps to one.

The scratch routing then left 2,171 markers in 17 rounds, 62 of them against other nets, because
each tap's pin was made of every wire of its net on M2 to M4. With the pin the nearest wire of
at least 0.5 um, 110 markers were left. The flow's timing came to -39.9 ps on the readout
capture (``ro_factor[4]``), because the events' cones loaded the ingress registers, which have
13 to 34 ps of slack in the base, and ``u_ingress.entry[1]`` went from 85.7 to 132.1 ps of clock
to output.

Flags from the parser's gate enables
------------------------------------

The third RTL lets each event register load the enable of its TRP's first context field
group in the parser, which is the decoded beat 0 of a context packet, and clears a flag
while ``fresh`` is high. The stage now stops a cone at the D pin of an unchanged register or
the enable of a clock gate of the same name in both netlists, and taps the base's net there.
The cones fell from 145 to 53 cells, and the stage took 17 flops and 46 gates. The patch on
``res_tdata[5]`` was the A1/A3 net XOR a function that rebuilt the next word's data from the
detector's registers, and the extra load on ``noise_sum[11]`` put the flow at -5.2 ps. With the
patch allowed as that net OR, or AND, a reduced function, it became the net OR
(``pending[0]`` AND the flag), and the flow read +7.3 ps, against +2.8 ps for the base.

Sign-off's ``routing`` then found one violation that the marker check had counted as a tap on
its own net::

    fail rules/Lef58CutSpacingTable/V3: 1 in .../routing/violations.txt: _013011_ at 195.003 35.820 um

Cuts of one net keep their spacing after the splice, so such a marker now fails the stage, and
the stage routes again with each tap named in a failure joined to its net's next nearest wire.
The second routing passed and sign-off's ``routing`` then passed too.

The reset register
------------------

The fanout report then failed: ``reset_front`` drove 26 loads, over the limit of 24, because
the eight flags' gates read it. The RTL gives the flags a reset stage of their own on a spare
flop, so the reset register gains one load. A base net that would gain more than two pins now
drives them through one spare buffer. A marker between a tap's pin and the held shapes of
another tapped net now counts as the tap's, as one against any held net did.

The whole sign-off run on that layout failed three checks::

    FAIL  parasitics   0 of 3 items passed, 718 s
            fail SS: 4 of 85324 loaded nets have no or partial parasitics (unrouted or open?): _012779_, _013011_, _013013_, _013014_
    FAIL  goals        5 of 6 items passed, 0 s
            fail setup_slack_ns: 0.011783 (at least 0.014)
    FAIL  faults       7 of 8 items passed, 16 s
            fail vt_slvt_swap: the command exited with 0 and did not print 'over the cap of 35%'

- Parasitics: a tap's wire joined its net inside one of the net's wires. A DEF path that
  starts there is read as a piece of its own, so sign-off's extraction gave the tap no
  resistance to the rest of the net. The splice now starts each tap from a point of its net,
  with a short wire from the end of the joined wire where needed. A run of ``parasitics`` alone
  on the spliced result fixed two of the four; the other two went with the next change.
- Goals: the worst paths ended at the parser's clock gate enables that the flags tapped::

      Startpoint: u_front.u_ingress.ready_sampled$_DFF_P_
      Endpoint: u_front.u_config.g_context[5].g_gate[0].u_clock_gate.u_icg
                                          0.0118   slack (MET)

  Each enable is an AO21x1 driving about 10 fF to its clock gate, and the tap added 3.5 fF,
  which took the flow's slack on that path from +26.1 to +7.4 ps. A spare buffer at the
  driver did worse (-3.2 ps). The fifth RTL therefore registers the parser's shared beat-0
  decode once, an AND2x2 net that feeds the eight enables, and takes the TRP from the parser's
  ``packet_trp`` a cycle later. No cut rule of the stage reached that net, so the stage now
  compares every net of both netlists on 4,096 random vectors of the registers and ports, and a
  new register whose next state equals a net of the base takes that net. It found the decode
  for ``configure_event`` and the reset for ``flag_reset``.
- Faults: the bad input swapped the first 30,000 RVT cells that the database lists, and a
  database read back from DEF lists the fillers first. It now swaps logic cells only.

The first placement of the fifth RTL read -6.7 ps in the flow on ``run_select``, whose nets
took 1.2 to 1.7 fF of coupling from the new wires: ``flag_reset`` sat by the reset register at
the west end, 77 um from the flags, because new registers were placed before the registers that
they feed. They are now placed twice, which put it 29 um from its loads and the flow at +3.8 ps.

Sign-off on that layout (``signoff-05a``, not recorded) passed every check but two:
``parasitics`` on ``ro_start``'s net, where the tap's wire ran along the wire that it joined,
and the goal, at +9.7 ps on the enable of TRP 5 and +10.4 ps on that of TRP 1. The flow's
timing split the loss on the TRP 5 path into 6 ps from the tap on the shared decode (13.4 to
15.1 fF) and 13 ps from 1.6 fF of coupling that the new wires added to the enable itself.
The splice now leaves out a tap's wire that lies on its net's wire and splits that wire where
the tap leaves it, and a ``parasitics`` run alone then passed. Every new net was then given a
rule of twice the layer's spacing, and the routing that followed took the TRP 5 path from +4.1
to +8.9 ps and the flow's worst to +4.7 ps. The router did not keep that spacing (run
``eco-03``): the gain came with the rule, not from the spacing that it names. The rule was
dropped from the stage later, because the router gives it up on part of the new wire and
no small change makes it hold (run ``eco-04``).

=============================  =========  =========  =========  =========  =========
Run                            1          2          3          4          5
=============================  =========  =========  =========  =========  =========
New registers                  9          14         17         18         11
Spare gates                    119        107        46         52         68
Boundary nets                  54         79         50         51         40
Worst setup, flow, SS          -93.1 ps   -39.9 ps   +7.3 ps    +7.0 ps    +4.7 ps
Scratch markers, foreign       not read   62         1 (cut)    0          0
Setup, sign-off, SS            not run    not run    not run    +11.8 ps   see signoff-05
=============================  =========  =========  =========  =========  =========

The base's own flow figure is +2.8 ps and its sign-off figure +16.8 ps. Run 5, with the
spacing rule, is the layout of ``signoff-05``. The goal of +14 ps was missed by every version that
reached sign-off, because each way for the spares to see a context packet's beat 0 loads the
parser's decode, whose paths to the eight enables had the least slack of the base, and
``signoff/pending`` lists it.
