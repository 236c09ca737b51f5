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

Signal pins are on M4 to M7, and the block routes on M1 to M7. M8 and M9 over the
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

- ``clk`` enters on the west edge and feeds one balanced tree. Port registers at
  both ends of the strip lie within 30 ps of the mean clock arrival, so the port
  budgets hold against the mean arrival.
- ``rst_n`` is synchronous and must be low for at least 6 cycles. A reset does not
  clear the SRAMs. ``re_tready`` rises at the latest 140 cycles after the reset ends.
- In functional use ``scan_en`` is held low. In scan shift at 100 MHz it is high and
  the 16 chains run from ``scan_in`` to ``scan_out``, all on the west edge. It must
  change at least 1.418 ns before the next rising edge of ``clk``.

Timing views
------------

``make views`` writes the hand-off views from the routed database and its extracted
parasitics: the GDS, the LEF, the netlist, the SPEF, the functional SDC, and a Liberty
view at each of SS and FF. Each Liberty view is written in a session with only its own
corner loaded, because a session with both corners gives the fast view the slow
clock-to-output and hides hold misses at the modem. The views describe the functional
mode, with ``scan_en`` held low.

Every arc is measured from the ``clk`` pin of the macro, so it includes the block's
own clock tree. The ``clk`` pin carries that tree as ``min_clock_tree_path`` and
``max_clock_tree_path``, and the modem's tree should treat the pin as a sink with this
insertion delay. The RE stream inputs need their data held about 100 ps after the
edge at the pin, which is more than a register's clock-to-output, so a ``clk`` that
reached the pin together with the demodulator's registers would miss hold there.

.. list-table::
   :header-rows: 1

   * - Figure, smallest input slew and load
     - SS
     - FF
   * - Clock tree insertion, min to max
     - 283 to 331 ps
     - 172 to 201 ps
   * - ``clk`` to ``res_tvalid``
     - 416 ps
     - 243 ps
   * - ``clk`` to ``re_tready``
     - 482 ps
     - 271 ps
   * - Hold at ``re_tvalid``
     - 105 ps
     - 101 ps
   * - Minimum period in the view
     - 707.2 ps
     - 414.3 ps

These figures come from ``make views`` on the layout of commit ``faecd9d``. A view's
minimum period is the clock period less the worst internal setup slack under the SDC's
uncertainty and derates. The views use the flow's own extraction, in which that slack
is +1.8 ps at SS, against +14.0 ps in sign-off's extraction. The
functional SDC gives every input a ``BUFx2`` driver. We also wrote the FF view from a
copy of it without that driver, and the two files were identical.

Estimates
---------

The kit's SRAM views are typical-only and have no layout. Every timing figure that
passes through an SRAM pin, every power figure that includes the macros, and the
static drop are estimates for that reason. The macros are timed with a 10% derate,
and the drop analysis uses the requirements' fixed macro powers in place of a
characterized figure.
