Integration notes
=================

Centaury-PRS is delivered as one flat hard macro with one clock. These notes give
what the modem's floorplan, grid and timing must provide around it.

Outline and pins
----------------

The macro is a strip about four times as long as it is tall, with the demodulator's
sample buffer to the south and the channel estimator to the north. The long edges
carry no signal pins. The outline is frozen with the RTL: the die is 329.40 um by
83.97 um (27,659.7 um2), with the core 1.08 um inside it on every side.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``clk``, ``rst_n``, ``re_*`` (RE stream), ``scan_en``, ``scan_in``, ``scan_out``
   * - east
     - ``res_*`` (result stream)
   * - north, south
     - none

Signal pins are on M4, and the block routes on M1 to M7. M8 and M9 over the
block belong to the modem's grid.

Supply
------

The block's supply pins are its M7 straps, which run north to south across the
strip. They are 0.544 um wide, and each net has one every 2.7 um, the two nets
alternating 1.35 um apart. The modem's M8 lines run west to east along it and are the only feed. A pitch
rule alone is not enough, because M8 lines 84 um apart can pass just outside both
long edges and miss the block, or cross it once near one edge and feed a whole
strap from one end. The modem's M8 grid must therefore cross the block at these
positions, measured from the south edge of the die as a share of the die height H:

.. list-table::
   :header-rows: 1

   * - Supply
     - M8 line centres
     - Tolerance
   * - ``VDD``
     - 0.25 H and 0.75 H
     - plus or minus 2 um
   * - ``VSS``
     - 0.25 H + 4 um and 0.75 H + 4 um
     - plus or minus 2 um

So each M7 strap is fed at two points about H/2 apart, and no point of a strap is
more than about H/4 + 2 um from a feed. The static drop is analysed with every line
moved 2 um north of its nominal position, which lengthens the strap runs toward the
south edge, with the requirements' macro powers (every macro active) on top of the
workload's cell power. A modem grid of M8 lines at another pitch is acceptable only
if it provides lines within these tolerances.

Clock, reset and scan
---------------------

- ``clk`` enters on the west edge and feeds one balanced tree of SLVT drivers and clock gates.
  The port registers at both ends of the strip are clocked within 10 ps of the mean register
  arrival at SS (west -3.6 to +2.4 ps, east -6.1 to -3.4 ps; -4.8 to +3.6 ps at FF), so the
  port budgets hold against the mean arrival. The ECO round sizes the leaf buffers that carry
  them, where the leaf's other registers keep their setup margin (run ``clock-02``).
- ``rst_n`` is synchronous and must be low for at least 6 cycles. A reset does not
  clear the SRAMs. ``re_tready`` rises at the latest 140 cycles after the reset ends.
- ``rst_n`` is the reset of both streams. The result sink drops a report that a reset cut off,
  and the RE source starts again at a packet boundary after the reset, unless both are reset
  with the block.
- In the layouts of releases 1.0 to 2.1, ``re_tready`` falls one edge later than the
  interface states, so a beat can also be taken at the fourth edge that samples ``rst_n`` low.
  That beat is discarded as well. A source that is reset with the block offers none.
- In functional use ``scan_en`` is held low. In scan shift at 100 MHz it is high and
  the 16 chains run from ``scan_in`` to ``scan_out``, all on the west edge. It must
  change at least 1.25 ns before the next rising edge of ``clk``.

Release 1.3: the reconfigured flag
----------------------------------

Release 1.3 adds one bit to the report, word 0 bit 5, ``reconfigured`` (:doc:`interface`,
Readout and report). Every other bit keeps its 1.2 meaning, so firmware written for 1.2 reads
1.3's reports unchanged if it ignores the bit.

- The bit is 1 when a context packet for the TRP was accepted after the first slot of the
  measurement, so the window may add up profiles taken with two contexts (another window
  start, shift, comb, sequence or symbol map). A packet that repeats the stored values sets
  it too.
- Firmware that reconfigures a TRP mid-measurement should treat a report with the bit set
  as mixed, and send a start with ``clear`` for the TRP before the next clean measurement.
  Only that start, or a reset, clears the bit. A readout leaves it as it is.
- A context packet sent before the measurement's first slot, that is after reset or after a
  start with ``clear`` and before the first RE beat of the TRP's next slot, leaves the bit at 0.

Release 1.3 was made in metal alone on release 1.2's base layers. Release 2.0 carries the flag
in its RTL and is laid out anew, so every one of its masks is new.

Release 2.0: the 1.6 GHz grade
------------------------------

Release 2.0 runs at 625 ps (1.6 GHz) with the function of release 1.3, in the same outline,
with every pin on the same edge, in the same place and order, so it takes 1.3's place in the
modem's floorplan unchanged. The GDS, abstract, models and netlist are all new.

The port budgets keep their values in ps, so at 625 ps they take a larger share of the period.
The modem's side of each interface must meet the same absolute delays:

.. list-table::
   :header-rows: 1

   * - Budget
     - Delay
     - Share of 709 ps
     - Share of 625 ps
   * - ``re_*`` inputs
     - 285 ps
     - 40%
     - 46%
   * - ``re_tready`` output
     - 320 ps
     - 45%
     - 51%
   * - ``res_*`` outputs
     - 390 ps
     - 55%
     - 62%
   * - ``res_tready`` input
     - 355 ps
     - 50%
     - 57%

- Hold at the inputs: with an ideal edge at the ``clk`` pin and data that may change right at
  it, flat timing at FF gives the RE inputs a need of 160.4 ps of hold at the pins and
  ``res_tready`` 169.3 ps, against 148.6 and 153.9 ps in release 1.1 (run ``timing-03``).
  The bar of 1.1's figure is not met: the modem must hold the RE inputs about 12 ps longer
  than it did for 1.1, or clock the pin that much earlier (Hold at the inputs, below).
- Insertion delay: 316 to 406 ps at SS and 186 to 232 ps at FF in the models, without derates, about 20 ps above 1.3's (Timing models, below).
- Power: 242.7 mW on the workload at TT, 42.8 mW of it in the standard cells and 199.9 mW in the macros by their Liberty power at 625 ps and the specification's figures.
- Static drop: 2.39% on VDD and 2.36% on VSS by sign-off, which takes the Liberty power at 625 ps but the fixed macro figures at their 1.41 GHz values. Scaled for those figures the drop is bounded by 2.60% and 2.57% (``make ir_bound``), within the 3% limit. The macros' M5 straps are 0.216 um wide for it.
- The scan shift mode is unchanged at 100 MHz, and ``scan_en`` must change at least two
  functional periods, 1.25 ns, before a rising edge.

Release 2.1: the SLVT clock tree
--------------------------------

Release 2.1 keeps the function, outline and pins of release 2.0 and runs at the same 625 ps.
Its clock tree is new, with SLVT drivers and clock gates in fewer levels, and the 16 scan
chains are stitched again on it with the same ports. The abstract is the same as 2.0's from
its first line through the last pin, so 2.1 takes 2.0's place in the modem's floorplan
unchanged. The GDS, the abstract's obstructions, the models, the netlist and the SPEF are new.
The SDC files keep every delay and name another reference register.

- Insertion delay: 228 to 271 ps at SS and 155 to 186 ps at FF in the models, without derates,
  against 2.0's 316 to 406 ps and 186 to 232 ps. The range at SS is 44 ps wide against 90 ps,
  so a modem that reads the ports at the model's early and late insertion now meets every
  budget at both corners (Timing models, below).
- Hold at the inputs: with an ideal edge at the ``clk`` pin and data that may change right at
  it, flat timing at FF gives the RE inputs a need of 135.4 ps of hold at the pins and
  ``res_tready`` 132.1 ps, within release 1.1's 148.6 and 153.9 ps (2.0: 160.4 and 168.9 ps by
  the same report).
  A modem tree balanced to the model's insertion and derated 5% early leaves the RE stream
  1.5 ps short at FF (Hold at the inputs, below).
- Power: 243.6 mW on the workload at TT, 43.7 mW of it in the standard cells, over the 43.1 mW
  of the goal, and 199.9 mW in the macros. The SLVT tree draws 1.2 mW more than 2.0's.
- Static drop: 2.39% on VDD and 2.36% on VSS by sign-off (``signoff-08``), bounded at 625 ps
  with the fixed macro figures by 2.60% and 2.57% (``make ir_bound``).
- The scan shift mode is unchanged at 100 MHz, and ``scan_en`` must change at least 1.25 ns
  before a rising edge.

Release 2.2: the reset rule
---------------------------

Release 2.2 keeps the function, outline, pins and port budgets of release 2.1 and runs at the
same 625 ps. Its input clears ``re_tready`` from the reset stage ahead of the input's own, so
``re_tready`` is low from the fourth edge that samples ``rst_n`` low and no beat is taken at an
edge that resets the input (:doc:`interface`, Reset). The layout is built anew from that RTL by
2.1's flow. The abstract is the same as 2.1's from its first line through the last pin, so 2.2
takes 2.1's place in the modem's floorplan unchanged. The GDS, the abstract's obstructions, the
models, the netlist and the SPEF are new. The SDC files keep every delay and name another
reference register.

- Insertion delay: 232 to 278 ps at SS and 155 to 189 ps at FF in the models, without derates,
  against 2.1's 228 to 271 ps and 155 to 186 ps (Timing models, below).
- Hold at the inputs: flat timing at FF with an ideal edge at the ``clk`` pin gives the RE
  inputs a need of 143.0 ps of hold at the pins and ``res_tready`` 137.0 ps, within release
  1.1's 148.6 and 153.9 ps (2.1: 135.4 and 132.1 ps). A modem tree balanced to the model's
  insertion and derated 5% early leaves the RE stream 5.1 ps short at FF, against 1.5 ps for
  2.1, so the modem must hold the RE inputs 6 ps longer than its balanced tree gives (Hold at
  the inputs, below).
- Power: 243.7 mW on the workload at TT, 43.8 mW of it in the standard cells, over the 43.1 mW
  of the goal, and 199.9 mW in the macros.
- Static drop: 2.40% on VDD and 2.38% on VSS by sign-off (``signoff-09``), bounded at 625 ps
  with the fixed macro figures by 2.61% and 2.60% (``make ir_bound``).
- The scan shift mode is unchanged at 100 MHz, and ``scan_en`` must change at least 1.25 ns
  before a rising edge.

Spare cells and metal-only changes
----------------------------------

The block carries 107 clusters of spare cells (``spare_NNN_*``), fixed in place. Each holds
two scan flops on the clock tree and in the scan chains, NAND2, NOR2 and inverters (two
each), AOI21, OAI21, AO22, XOR2, XNOR2 and a buffer in SLVT, and a tie-high and a tie-low
cell that hold the spares' inputs. Every cell of the core has a free spare of each kind
within about 20 um, and the control units have them within about 14 um. ``make reports``
lists each spare, its place and whether it is free (``build/reports/spares.tsv``).

A functional change after tape-out goes through the metal-only ECO stage on the released
layout, as release 1.3's flag did on release 1.2. ``make metal_eco`` runs the stage on a
routed layout, with ``ECO_BASE``, ``ECO_NETLIST`` (the changed RTL synthesized),
``ECO_REGISTERS`` (the registers whose next state it alters or adds) and ``ECO_DIR``.
``make eco_trial`` carries the trial change of ``eco/trial`` through it onto the routed layout
in ``build/flow/final`` and judges the result with sign-off's ``frozen``, ``equiv`` and
``routing`` (run ``eco-06``, on the 2.2 layout; ``eco-05`` on 2.1's).

- A new register takes its whole cone, and a changed register a patch. A cone stops at the
  base's registers and ports, and at the D pin of an unchanged register or the enable of a
  clock gate of the same name in both netlists, whose net it taps.
- A changed register is patched on one input net of the gate that drives its D pin where
  that carries the whole change, as that net XOR, OR or AND a function reduced input by input,
  ports first, and otherwise at D as the old D net XOR the difference of the two functions.
- The logic is mapped onto the spare kinds. Each gate takes the nearest free spare, and a
  signal of the base is tapped at its nearest buffered copy. A new register takes the free
  spare flop nearest its cone's placed inputs and loads, whose clock and scan stay.
- Only connections change, on M1 to M4 and the vias V1 to V3. A changed net that lies on
  those layers alone, such as a cluster's tie net, is routed again whole. On other nets the
  stubs to pins that leave are trimmed and new pins are joined by short taps. Where a trimmed
  branch went up to M5 and came down again, the M4 wire under the via down stays whole,
  because the via's landing alone is under M4's minimum area. A tap joins the
  nearest wire of its net of 0.5 um or more on M2 to M4, with the shorter wires that meet it,
  so that it may leave from a stub above a driver's pin; a net's new pins more than 15 um
  apart get a tap each. The new wires are routed in a copy of the layout where every other
  wire is fixed, at each layer's own spacing (run ``eco-05``). M5 to M9 and every cell,
  filler and clock wire stay as released.
- It reads every marker of its scratch routing and stops on any that is not a tap against
  its own net. That is a marker whose nets are one tapped net and its tap, lying on the
  tap's pin or wires, or a marker of the tap or its net against a net that the scratch
  routing held, lying on the tap's pin. The pin is a wire taken from the tapped net, so its
  ends show corners and line ends there that the whole net does not have. A cut beside a cut
  of its own net is not counted as a tap's, since the spacing holds within one net too. A tap
  named in such a marker is routed again to the next wire of its net, up to three times. An
  unread line of the report stops the stage.
- ``spares_used.tsv`` lists the spares used with their places and farthest loads.
  ``scan.txt`` gives each chain's length before and after the change and every hop whose
  loads change. The stage stops if a chain changes or a spare flop that it used leaves its
  place in its chain. ``held_layers.tsv`` gives, for each net routed whole or tapped, its wire
  on M1 to M4 against the half-perimeter of its pins, its vias and the worst setup slack
  through it at SS, the cost of holding M5 to M9.
- It stops on a gate that no free spare can take, after trying compositions of other kinds,
  and on a new register behind a clock gate. It writes DEF, GDS, netlist and SPEF under
  ``ECO_DIR/final``.

The views of a changed block are written again from its result, and sign-off judges it
with ``[frozen]`` against the base's DEF (``signoff/centaury_prs.toml``).

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the routed database in
``build/flow/final`` (release 2.2's layout, built on ``b56f45d``) and its extracted
parasitics. It runs ``make reports`` first, so the two routed-database reports always come
from the same database as the views.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner
     - Parasitics
     - Mode
   * - ``centaury_prs.gds``
     - layout, with the kit's standard cells merged
     - all
     -
     -
   * - ``centaury_prs.lef``
     - abstract: outline, signal and supply pins, obstructions
     - all
     -
     -
   * - ``centaury_prs.v``
     - routed netlist, with the scan chains
     - all
     -
     -
   * - ``centaury_prs.spef``
     - parasitics of every routed net
     - SS and FF
     - flow extraction
     -
   * - ``centaury_prs_SS.lib``
     - timing model
     - SS, 0.63 V, 100 C
     - flow extraction
     - func
   * - ``centaury_prs_FF.lib``
     - timing model
     - FF, 0.77 V, 0 C
     - flow extraction
     - func
   * - ``centaury_prs_func.sdc``
     - block constraints, 625 ps
     - SS
     - flow extraction
     - func
   * - ``centaury_prs_shift.sdc``
     - block constraints, 10 ns
     - SS
     - flow extraction
     - shift
   * - ``latency.txt``
     - worst setup slack of each stage of the fixed-latency path, cycle count against the
       reference model
     - SS
     - flow extraction
     - func
   * - ``fanout.txt``
     - loads of every register after cloning
     -
     -
     -

ASAP7 has one set of extraction rules, so one SPEF serves both corners. Sign-off extracts
the layout again with its own rules, which gives it more setup slack than the flow's extraction
that the views carry (``README.md`` has sign-off's figures).

GDS and abstract
~~~~~~~~~~~~~~~~

The kit has no layout for its SRAM macros, so the GDS holds them as empty cells at their
placed positions. These black boxes must be replaced by the real macros' layouts in the chip
GDS:

.. list-table::
   :header-rows: 1

   * - Master
     - Instances
   * - ``fakeregfile_128x64``
     - 10
   * - ``fakeregfile_64x64``
     - 4
   * - ``fakeregfile_32x46``
     - 2
   * - ``fakeram_256x64``
     - 4

The abstract has the size of the die (329.40 um by 83.97 um). Its signal pins are on M4 at
the west and east edges, and every M7 strap of the grid (121 for each net) is a pin shape of
``VDD`` (``USE POWER``) or ``VSS`` (``USE GROUND``). M1 to M7 and the cells' implant layers
are obstructed over the placed area.

Timing models
~~~~~~~~~~~~~

Each Liberty view is written in a session with only its own corner loaded, because a session
with both corners gives the fast view the slow clock-to-output and hides hold misses at the
modem. The models are written from the functional SDC without its ``set_driving_cell`` lines,
since a model counts the driver of every input, ``clk`` included, into its arcs. They
describe the functional mode, with ``scan_en`` held low.

Every arc is measured from the ``clk`` pin of the macro, so it includes the block's
own clock tree. The ``clk`` pin carries that tree as ``min_clock_tree_path`` and
``max_clock_tree_path``, and the modem's tree should treat the pin as a sink with this
insertion delay. A view's minimum period is the clock period less the worst internal setup
slack under the SDC's uncertainty and derates.

The models' setup and hold checks carry the block's 5% derates and leave out the clock
uncertainty. The clock-to-output arcs and the clock tree insertion on ``clk`` are written
without derates, so the modem must derate the model's cell delays as it derates its own
cells. Under the derate the block's registers see the edge between 220 and 292 ps after the
pin at SS (147 and 199 ps at FF). Release 2.2's figures (run ``views-07``):

.. list-table::
   :header-rows: 1

   * - Figure, smallest input slew and load
     - SS
     - FF
   * - Clock tree insertion, min to max, without derates
     - 232 to 278 ps
     - 155 to 189 ps
   * - ``clk`` to ``res_tvalid``
     - 363 ps
     - 235 ps
   * - ``clk`` to ``re_tready``
     - 395 ps
     - 248 ps
   * - Hold at ``re_tvalid``
     - 169 ps
     - 134 ps
   * - Minimum period in the view
     - 616.9 ps
     - 390.0 ps

The insertion is 84 to 128 ps below release 2.0's at SS, because the SLVT drivers and gates
reach the registers in fewer and faster levels (plan, Clock distribution), and 4 to 7 ps above
release 2.1's. The spread from min
to max is the block's whole register arrival under its own tree, so a modem that takes the
model's early and late insertion as the range of the block's registers reads each port budget
against the edge of that range, not against the mean that the budgets count from. With 2.2's
range of 46 ps at SS (2.0: 90 ps) every budget is met on that reading at both corners. The
least margins are the RE stream's hold at FF (+2.6 ps) and ``res_tready``'s and the result
stream's setup at SS (+22.9 and +24.2 ps). Flat timing of the netlist and SPEF against the mean
arrival meets every budget too (run ``views-07``), so the modem may time the ports either way,
with the hold advance below.

Hold at the inputs
~~~~~~~~~~~~~~~~~~

The RE stream inputs and ``res_tready`` need their data held after the edge at the ``clk``
pin for longer than a register's clock-to-output, so a ``clk`` that reached the pin together
with the modem's registers would miss hold there. The models were read under a small top with
a register on every stream pin, and derated every cell of the top, the models included.

.. list-table::
   :header-rows: 1

   * - Input
     - Least advance of the pin, SS
     - Least advance of the pin, FF
   * - RE stream
     - 202 ps
     - 153 ps
   * - ``res_tready``
     - 194 ps
     - 141 ps

The advance is how far the edge at the ``clk`` pin must come ahead of the early edge at the
modem's registers when the data may change right at that edge, as the specification's
minimum input delay of 0 allows. The figures assume an ideal ``clk`` edge and the data edges
of an x1 register. A modem tree balanced to the model's insertion gives an advance of at
least 220 ps at SS and 147 ps at FF under a 5% early derate. That covers the RE stream by 18 ps
at SS and ``res_tready`` by 26 and 7 ps, but leaves the RE stream 5.1 ps short at FF. The
modem must therefore hold the RE inputs at least 6 ps longer at FF than its balanced tree
gives, or clock the pin that much earlier. By flat timing with an ideal edge at the pin, the
RE inputs need 143.0 ps of hold at the pins at FF and ``res_tready`` 137.0 ps, within the
148.6 and 153.9 ps of release 1.1 (``make input_hold_report``). A modem that clocks the pin
later than its balanced tree must add the difference as delay on each of these inputs.

Release 1.1's models were timed against flat timing of the netlist and SPEF with the same
clock edge, data edges and launch edge at the pins, and every input agreed within 0.1 ps in
setup and hold at both corners, so no margin was needed for the model itself. That comparison
was not repeated on later releases. Release 1.0 noted 7 to 15
ps more input hold in the models than in flat timing. That came from the SDC's ``BUFx2``
drivers on ``clk`` and the inputs, and from launching at the model's insertion in place of
the reference register, and not from the models (run ``views-03``).

Constraints
~~~~~~~~~~~

The two SDC files are ``constraints/func.sdc`` and ``constraints/shift.sdc`` as the timer
reads them on the routed layout at SS. Each port budget therefore names its reference
register, the register whose clock arrival is nearest the mean of all registers. Sign-off
picks that register again in its own extraction, which can be a neighbour of the one named
here.

The 128x64 register file abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout and sign-off read a derived copy of the kit's ``fakeregfile_128x64`` abstract,
which ``flow/flow.mk`` writes to ``build/flow/views/fakeregfile_128x64.lef``. In the kit's
abstract the M4 supply bars start at x = 0.048 um, 24 nm from the signal pins (x = 0 to
0.024 um), and every fourth pin lies level with a bar. That is closer than M4 spacing allows,
so every such pin was a router violation (3,349 in run ``route-01``, all at the pin edges of
the 128x64 macros). The copy starts the bars 0.096 um in and ends them 0.096 um short of the
far edge, as the kit's 64x64 and 32x46 abstracts do. Size, signal pins and obstructions are
unchanged.

The real macro's abstract must keep its supply metal at least that far from the signal pin
edge (one M4 spacing and one wire), or the block must be routed again against it. Every
view and figure here rests on the derived copy.

Estimates
~~~~~~~~~

The kit's SRAM views are typical-only and have no layout. Every timing figure that passes
through an SRAM pin, every power figure that includes the macros, and the static drop are
estimates for that reason. The macros are timed with a 10% derate, and the drop analysis
uses the requirements' fixed macro powers in place of a characterized figure. In the views
this concerns the minimum period of both models, which covers the paths into and out of
the SRAMs, and the starred stages of ``latency.txt``. No port path of either mode starts or
ends at an SRAM pin, so the models' port arcs and checks do not rest on the SRAM views.
