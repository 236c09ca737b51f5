# Centaury-PRS

Centaury-PRS is the PRS RSTD measurement engine of an LTE/NR handset modem. It takes
the PRS resource elements of one slot at a time from the OFDM demodulator on a 64-bit
AXI4-Stream, descrambles them with the Gold sequence of TS 38.211 or TS 36.211,
combines the slot's comb-staggered symbols per subcarrier, turns each slot into a
1,024-bin delay profile with a radix-2^2 pipeline, and adds the profile's power into
a 256-bin window for each of eight TRPs. On request it reports the first bin above a
noise-derived threshold, its neighbours, the peak and the noise floor on a second
AXI4-Stream, and since release 1.3 whether the TRP's context changed during the
measurement. It is one flat ASAP7 hard macro with one clock and 20 SRAM macros. Release 2.2
runs it at 1.6 GHz (625 ps) in release 1.3's outline and pins, with a clock tree laid out for
the strip and scan chains stitched on it; release 2.0 was the first at 625 ps, and releases
1.0 to 1.3 ran at 1.41 GHz (709 ps). Releases 2.1 and 2.2 are **not signed off**: their
standard-cell power is over the goal (State, below). Release 2.0 is the last release that is
signed off.

![Layout](doc/layout.png)

The picture shows the placed standard cells (pink), the 20 SRAM macros (pale boxes
with their names) and the M7 supply straps that run north to south, on release 2.2's layout
(`make picture`). The band along the
middle line is the viewer's pin mark, drawn at the centre of every M7 strap because each
strap is a supply pin, and the marks on the west and east edges are the signal pins.

## Targets and results

Release 2.2 is release 2.1's design with `re_tready` cleared from the reset stage ahead of the
input's, so that it is low from the fourth edge that samples `rst_n` low and no beat is taken
at an edge that resets the input (`doc/interface.rst`, Reset). It keeps 2.1's outline, pins,
port budgets and flow, and is laid out anew from that RTL. Its commit is `b56f45d`. Figures
come from the whole sign-off run `signoff-09` with `--record` on commit `8b2675b`, whose layout
`b56f45d` builds byte for byte (DEF `09ecd743`, GDS `bc383682`), and from the project's own
checks on the same layout. `signoff-09` ended in **SIGNOFF OPEN** with the power goal as its
one open item (`signoff/pending`). `make signoff` on a clean clone of `b56f45d` with `build/`
empty rebuilt the same DEF and GDS and ended the same way, with all 17 recorded figures found
again (`runs/release-2.2.rst`); `make release` was not run, since it fails on any open item.
Timing through the SRAMs rests on their typical-only views and is an estimate, and so are power
and IR drop.

The bar column gives the value that each figure was checked against, and by what.

| Target | Bar checked | Measured | Checked by |
|---|---|---|---|
| Clock | 625 ps (goal), the limits' 709 ps at most | 625 ps | sign-off `goals`, `sdc` |
| Setup, SS, 20 ps uncertainty and 5% OCV | slack at least 0; goal +10 ps | +12.9 ps (a product register of the column 2 twiddle) | sign-off `slack`, `goals` |
| Hold, FF, 10 ps uncertainty | slack at least 0; goal +6.5 ps | +7.1 ps (a commutator SRAM's write data) | sign-off `slack`, `goals` |
| Scan shift mode, 10 ns | slack at least 0 | setup +5.72 ns, hold +7.1 ps | sign-off `slack` |
| Standard-cell power on the workload | goal 43.1 mW (1.1's goal of 38.0 mW at 709 ps, per cycle) | **open**: 43.79 mW (`signoff/pending`) | sign-off `power`, `goals` |
| Clock arrival at SS, all clock pins | mean 30 ps, latest 40 ps below 2.0's; spread no larger | mean 267.0 ps (-85.8), latest 286.8 ps (-127.2), spread 35.0 ps (2.0: 79.2) | `make clock_report` |
| Hold buffers | 2.0's 7,428 less its 5,103 on scan hops across leaves | 1,613 | `make hold_buffers_report` |
| Port budgets | the specification's delays in ps, no easier | held | sign-off `sdc` |
| Port-register skew | 10 ps from the mean register arrival at SS (own); sign-off's limit | -6.1 to +2.4 ps (own, SS); 10.3 ps (sign-off, SS, at most 31.25 ps) | `make clock_report`; sign-off `clocks` |
| Hold at the pins, FF | RE inputs at most 148.6 ps, `res_tready` at most 153.9 ps (1.1, run `timing-01`) | 143.0 ps, 137.0 ps | `make input_hold_report` |
| SLVT share | at most 35% of logic cells | 18.8%, spares and clock tree in | `make vt_report` |
| Outline and pins | 1.3's die, core, pins and pin order | the same: the extract of outline and pins matches 1.3's sum; sign-off `frozen` 4 of 4 kept; abstract pins equal to 2.1's (run `views-07`) | `make frozen_start`; sign-off `frozen`, `goals` |
| Fixed-latency path | at most 36 stages beyond storage, equal to the model | 32, equal to the model; worst stage +8.1 ps by the flow's extraction | `make latency_report` |
| Control-register fanout | at most 24 loads | 24 | `make fanout_report` |
| Sustained rate | 512 cycles a profile, 0 stall cycles | 512 cycles, 0 stall cycles | bench `workload`, sign-off `goals` |
| Static IR drop | 3% per rail, also with the fixed macro figures at 625 ps | VDD 2.40% (16.8 mV), VSS 2.38% (16.7 mV); bounded at 625 ps by 2.61% and 2.60% | sign-off `ir`; `make ir_bound` |
| Size | about 82,000 placed cells; synthesized cells at most 164,000 | 66,187 by sign-off's count of the netlist (buffers and ties aside); 79,325 placed logic cells, of which 62,540 from synthesis, 10,569 repair, 1,613 hold buffers, 1,855 register copies, 772 clock tree buffers, 157 port buffers, 107 clock gates and 1,712 spare and tie cells | sign-off `size`, `placement`; `make vt_report` |
| Router violations, DRC, LVS, parasitics | none; DRC on draws that reach the die's windows | 0, pass, pass, pass; DRC on the default draw and 25 seeds, which reach 280 of the 297 windows, all clean (`runs/release-2.2.rst`) | sign-off `routing`, `drc`, `lvs`, `parasitics` |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | sign-off `coverage` |
| Mutants | 28 of 30 and 20 of 20 caught | 29 of 30 and 20 of 20; mutant 15 survives and mutant 6 is set aside by sign-off's rule, both argued in `tb/README.rst` | sign-off `mutants` |
| Equivalence, gate-level simulation | proved equal; every run passes | pass | sign-off `equiv`, `rtl`, `gatesim`; `make equiv` |
| Reset, clock gates and scan | no unknown control output after 6 edges; `re_tready` low from the fourth edge of a reset; no gated edge while any of the 107 gates is closed; every chain shifts | pass; 16 chains, the longest 896 flops | `make reset_x reset_random scan_shift` |
| Own checks as planted faults | each fails on its bad input | 12 of 12 in `signoff-09` | sign-off `faults` |

Die 329.40 x 83.97 um (27,659.7 um2). Power on the workload is 243.7 mW, 199.9 mW of it in the macros.

### Release 2.1 against 2.2

Both from the whole sign-off runs `signoff-08` (2.1) and `signoff-09` (2.2) and from the same
project reports on each routed layout, both built here from their commits (2.1's DEF
`d76ee22d`). Arrivals are the clock report's rising edge at every register and SRAM clock pin,
midway between early and late, on the flow's own extraction.

| Figure | 2.1 (`212317e`) | 2.2 (`b56f45d`) |
|---|---|---|
| `re_tready` at the fourth edge that samples `rst_n` low | may be high | low |
| Clock arrival at SS, all clock pins: mean, latest, spread | 261.5, 279.3, 34.3 ps | 267.0, 286.8, 35.0 ps |
| Clock arrival at FF: mean, latest, spread | 173.2, 189.0, 24.6 ps | 178.1, 193.2, 27.7 ps |
| Port registers against the mean at SS (own) | -9.3 to +1.3 ps | -6.1 to +2.4 ps |
| Clock tree: buffers, gates | 983 SLVT, 107 SLVT | 772 (769 SLVT, 3 LVT), 107 SLVT |
| Clock tree power by sign-off: buffers, gates, all (internal of all) | 8.88, 0.14, 9.02 mW (3.82) | 8.30, 0.16, 8.46 mW (3.41) |
| Hold buffers: scan hops within a leaf, across leaves, into gated registers, other logic, ports | 185, 161, 22, 1,317, 72 | 113, 129, 15, 1,255, 101 |
| Hold buffers, all | 1,757 | 1,613 |
| Scan hops within one leaf at the tree stage, longest chain | 13,476 of 14,298 (94%), 894 flops | 13,608 of 14,279 (95%), 896 flops |
| Standard-cell power on the workload, TT | 43.69 mW | 43.79 mW (goal 43.1 mW: **open**) |
| of these clock tree, registers, logic | 9.02, 20.49, 14.18 mW | 8.46, 20.09, 15.24 mW |
| Standard-cell energy per profile (512 cycles) | 13.98 nJ | 14.01 nJ |
| Standard-cell leakage at SS | 1.14 mW | 1.57 mW |
| Setup at SS, hold at FF | +14.4 ps, +9.2 ps | +12.9 ps, +7.1 ps |
| Hold needed at the pins at FF: RE inputs, `res_tready` | 135.4 ps, 132.1 ps | 143.0 ps, 137.0 ps |
| SLVT share of logic cells | 15.5% | 18.8% |
| Placed logic cells | 76,951 | 79,325 |
| of these from synthesis, as resized | 63,450 | 62,540 |
| repair buffers and rebuilt logic | 6,902 | 10,569 |
| register copies (with their inverters) | 1,888 | 1,855 |
| port buffers, spare and tie cells | 152, 1,712 | 157, 1,712 |
| Cell area | 12,079 um2 | 12,337 um2 |
| Liberty minimum period at SS, FF | 616.9, 413.1 ps | 616.9, 390.0 ps |

The synthesized netlists differ by the one load of the reset stage on the input's ready
register, but placement, the tree and the repairs come out differently from there: the tree
holds 211 fewer buffers and draws 0.56 mW less, and the logic 1.06 mW more, with 3,667 more
repair cells. The hold buffers count by what each pads, by the worst hold path through it at
FF with `scan_en` free (`make hold_buffers_report`). The clock tree's power by level is
sign-off's instance power read by `make tree_report`. Leakage at SS is the flow's timer's on
each layout's own extraction with the kit's SS libraries (`make power_estimate`).

### Release 2.0 against 2.1

Release 2.0's figures come from its release run and, where the project's own report gives
them, from the same report on 2.0's routed database (`1ca061c`, kept from that run); 2.1's
from `signoff-08` and the same reports on its routed database. Arrivals are the clock
report's rising edge at every register and SRAM clock pin, midway between early and late, on
the flow's own extraction.

| Figure | 2.0 (`1ca061c`) | 2.1 (`212317e`) |
|---|---|---|
| Clock arrival at SS, all clock pins: mean, latest, spread | 352.8, 414.0, 79.2 ps | 261.5, 279.3, 34.3 ps (bars: 322.8, 374.0, 79.2 ps) |
| Clock arrival at FF: mean, latest, spread | 206.6, 235.5, 39.5 ps | 173.2, 189.0, 24.6 ps |
| Port registers against the mean at SS (own) | -6.1 to -2.4 ps | -9.3 to +1.3 ps |
| Clock tree: buffers, gates | 1,096 LVT, 107 RVT | 983 SLVT, 107 SLVT |
| Clock tree power by sign-off: buffers, gates, all (internal of all) | 7.72, 0.09, 7.81 mW (2.76) | 8.88, 0.14, 9.02 mW (3.82) |
| Hold buffers: scan hops within a leaf, across leaves, into gated registers, other logic, ports | 49, 5,103, 258, 1,884, 134 | 185, 161, 22, 1,317, 72 |
| Hold buffers, all | 7,428 | 1,757 (bar: 2,325) |
| Scan chains: hops within one leaf, longest chain | not counted, 971 flops | 94%, 894 flops |
| Clock inverters in data paths | 1 (`CKINVDCx14`) | 0 |
| Standard-cell power on the workload, TT | 42.79 mW | 43.69 mW (goal 43.1 mW: **open**) |
| of these clock tree, registers, logic | 7.81, 20.29, 14.70 mW | 9.02, 20.49, 14.18 mW |
| Standard-cell energy per profile (512 cycles) | 13.69 nJ | 13.98 nJ |
| Standard-cell leakage at SS | 1.04 mW | 1.14 mW |
| Setup at SS, hold at FF | +11.5 ps, +9.5 ps | +14.4 ps, +9.2 ps |
| Hold needed at the pins at FF: RE inputs, `res_tready` | 160.4 ps, 168.9 ps | 135.4 ps, 132.1 ps (bars: 148.6, 153.9 ps) |
| SLVT share of logic cells | 14.9% | 15.5% |
| Placed logic cells | 84,876 | 76,951 |
| of these from synthesis, as resized | 63,473 | 63,450 |
| repair buffers and rebuilt logic | 8,988 | 6,902 |
| register copies (with their inverters) | 1,921 | 1,888 |
| port buffers, spare and tie cells | 151, 1,712 | 152, 1,712 |
| Cell area | 12,462 um2 | 12,079 um2 |

The hold buffers count by what each pads, by the worst hold path through it at FF with
`scan_en` free (`make hold_buffers_report`, run `clock-01` for 2.0). 2.1's bar is 2.0's count
less the 5,103 on scan hops across leaves. The clock tree's power by level is sign-off's
instance power read by `make tree_report`. Leakage at SS is the timer's on each layout's own
extraction with the kit's SS libraries.

### Release 1.3 against 2.0

Sign-off's figures of the release runs `release-1.3` and `release-2.0`, and the project's own
reports on both layouts (`flow/cell_origins.py`; leakage at SS from the flow's timer on each
layout's own extraction):

| Figure | 1.3 (`25ac68e`) | 2.0 (`1ca061c`) |
|---|---|---|
| Clock | 709 ps (1.41 GHz) | 625 ps (1.6 GHz) |
| Setup, SS | +14.9 ps (goal +14) | +11.5 ps (goal +10) |
| Hold, FF | +7.6 ps | +9.5 ps |
| SLVT share of logic cells | 10.6% | 14.9% |
| Placed logic cells | 80,820 | 84,876 |
| of these from synthesis, as resized | 63,601 | 63,473 |
| repair buffers and rebuilt logic | 5,665 | 8,988 |
| hold buffers | 6,972 | 7,428 |
| register copies (with their inverters) | 1,644 | 1,921 |
| clock tree buffers | 981 | 1,096 |
| port buffers, clock gates, spare and tie cells | 170, 107, 1,680 | 151, 107, 1,712 |
| Cell area | 12,150 um2 | 12,462 um2 |
| Standard-cell power on the workload, TT | 36.09 mW | 42.79 mW |
| Standard-cell energy per profile (512 cycles) | 13.10 nJ | 13.69 nJ |
| Standard-cell leakage at SS | 0.69 mW | 1.04 mW |
| Fixed latency | 32 cycles | 32 cycles |
| Static drop, VDD and VSS | 2.52%, 2.45% | 2.39%, 2.36% (bounded at 2.60% and 2.57% with the fixed macro figures at 625 ps) |

The cell counts come from `flow/cell_origins.py` on each release's final netlist, by instance
name. Leakage at SS is the timer's on each layout's own extraction with the kit's SS libraries.

The flow closed every class at 625 ps without a stage on the fixed-latency path: synthesis at
high effort, 10 ps of setup kept in hand through global routing, flavour and size in repair,
and an ECO round that clocks the port registers near the mean and sizes the output registers
(runs `timing-02` and `timing-03`, `doc/plan.rst`, Timing budget). The one RTL change for
timing selects the Gold generator's x2 power a cycle ahead of its jump. The accumulator's
readout hazard is now an RTL assertion, which fails with a latency of 37 (planted fault
`latency_over_reserve`).

### Spare cells, release 1.1 against 1.2

Release 1.2 adds 105 clusters of spare cells for metal-only changes (`doc/plan.rst`, Spare
cells). Sign-off's figures, `signoff-03` against `signoff-04`:

| Figure | 1.1 (`aec3f31`) | 1.2 (`4a3d4bd`) |
|---|---|---|
| Spare and tie cells | 0 | 1,680 (1.9% of placed logic cells) |
| Their area | 0 | 214.3 um2 (0.8% of the core) |
| Their power on the workload | 0 | 0.372 mW, 0.360 mW of it in the 210 flops' clock pins |
| Placed logic cells | 87,884 | 80,820 |
| Cell area | 12,573 um2 | 12,150 um2 |
| Standard-cell power | 37.02 mW | 36.08 mW |
| Setup, SS | +17.3 ps | +16.8 ps |
| Hold, FF | +9.5 ps | +7.6 ps |

The cell count, area and power fell because the ECO round's margin repair found no step worth
its area on the 1.2 layout, where in 1.1 it had added 0.73 mW and most of 14,533 repair
cells (`runs/signoff-04-release-1.2.rst`). The trial change went through the metal-only ECO
stage on 16 spares and passed sign-off's `frozen`, `equiv`, `rtl`, `slack`, `routing`, `drc`,
`lvs` and `power` with M5 to M9 held (`runs/eco-01-trial.rst`).

### Power, release 1.0 against 1.1

Sign-off's power check on the workload, at TT, in mW. The macros' figures are the kit's
Liberty and the specification's estimates and did not change.

| Group | 1.0 (`36d8232`) | 1.1 (`aec3f31`) |
|---|---|---|
| Registers | 23.91 | 16.46 |
| Clock tree | 8.10 | 6.44 |
| Logic | 12.70 | 14.13 |
| of these, leakage | 0.27 | 0.15 |
| Standard cells | 44.71 | 37.02 |
| Macros | 185.56 | 185.56 |
| Total | 230.27 | 222.58 |

Standard-cell leakage at SS (100 C), by the flow's own estimate, fell from 1.70 mW to
1.01 mW. The clock gates on idle registers and the ring delay lines took most of the
registers' share (`runs/power-02-clock-gates.rst`), and the flavour recovery on the routed
database most of the leakage (`runs/power-03-recovery.rst`). `runs/power-01-breakdown.rst`
has the breakdown of 1.0 that chose them.

## State

Release 2.2 (`b56f45d`) is delivered but **not signed off**, as release 2.1 (`212317e`) is. Its
whole sign-off run `signoff-09` ended in SIGNOFF OPEN: every check and planted fault passed but
the power goal, which stands in `signoff/pending` at 43.79 mW against 43.1 mW (2.1: 43.69 mW).
Release 2.0 (`1ca061c`) stays the last signed-off release. 2.2's abstract has 2.1's and 2.0's
outline and pins, so its views take their place in the modem's floorplan unchanged.

The tree of SLVT drivers and gates that 2.1 brought draws more than 2.0's LVT tree (2.1: 9.02
against 7.81 mW; 2.2: 8.46 mW). Three attempts on 2.1's RTL to give that back, LVT leaves where
their registers kept the margin with leaves of 40 pins (43.14 mW, setup +8.9 ps), LVT on every
leaf (setup -2.9 ps in the flow) and SRAM clock buffers sized to their leaves (hold -10.3 ps in
the flow), each missed another goal (run `clock-02`). A fourth (run `power-04`) stepped the
tree's drivers to LVT in flavour recovery where the registers below them keep the margin: 43.42
mW with setup +11.4 ps and hold +9.0 ps by sign-off; with the leaf drivers also sized to their
load, recovery at 12 ps and the ECO round's hold margin at 13 ps, 43.19 mW with setup +11.4 ps
and hold +11.8 ps, with 2.1's bars on arrival, port registers, hold at the pins, hold buffers
and SLVT met by the project's reports; with recovery at 10 ps, 43.10 mW, but setup +6.6 ps.
Those steps are in the flow, switched off in `flow/settings.tcl`, and neither 2.1's nor 2.2's
layout uses them; run `power-04` tried them at `825e756` and `a2b9434`, on 2.1's RTL. An LVT
tree would put the RE inputs' hold at the pins over its bar.

Every other bar of 2.2 is met: the clock arrives 86 ps earlier than 2.0's on average at SS and
127 ps earlier at the latest pin, with less than half of 2.0's spread; the RE inputs' and
`res_tready`'s hold at the pins is within release 1.1's bars; the hold buffers number 1,613
against 2.0's 7,428; and setup and hold hold their goals. The outline and every pin are 2.1's,
2.0's and 1.3's, judged by `[frozen]` against the extract whose sum
`signoff/outline_pins_1.3.sha256` holds, and the 107 spare clusters sit at 2.0's places
(`flow/spares_2.0.tcl`, written from 2.0's DEF by `flow/spare_table.py`).

The outline stayed frozen: die 329.40 x 83.97 um (27,659.7 um2), core 327.24 x 81.81 um, set in
`flow/settings.tcl`, held by the floorplan check and bounded by the locked limits. There is one
level, so flat timing across a hierarchy does not apply.

Closed: the specification and review tables, the reference model and cases, the RTL at
full size with two lanes and 107 clock gates, the testbench with coverage and mutants in CI,
constraints by mode, the flow from synthesis to GDS at 625 ps with scan, a clock tree of SLVT
drivers and chains stitched on it, routing, a flavour recovery stage and an ECO stage that
places the port registers on the tree and removes needless hold buffers, 107 clusters of
spare cells, the metal-only ECO stage run on the 2.2 layout with the trial change (`make
eco_trial`, run `eco-06`), the power grid for the 3% drop at 625 ps, the hand-off views of 2.2
read back (run `views-07`), and the project's own checks (four-state and random-start reset
with a second reset that cuts a symbol and the clock gate check on every gate, the assertion
that `re_tready` is low at every edge that resets the input, scan shift with the `scan_en`
timing rule, latency, fanout, clock, Vt, floorplan, input hold, clock tree, hold buffer and
clock path reports, the drop bound, the frozen outline and pins, the flow gate with both
sign-off modes, the report changes against 1.2, and the readout hazard assertion), each planted
as a sign-off fault where it can fail on its own.

Open: the standard-cell power goal of 43.1 mW (`signoff/pending`), at 43.79 mW on the release
layout and 43.19 mW at best with every timing goal met on 2.1's RTL (run `power-04`, not
released), as above. No signed-off release has the reset rule of the interface: in releases
1.0 to 2.1 `re_tready` can take a beat at the fourth edge that samples `rst_n` low
(`doc/integration.rst`, Clock, reset and scan).

Known weaknesses:

- Setup at 625 ps is held by the flow alone, with 32 stages on the fixed-latency path, and the
  flow's result moves by up to 10 ps between runs that differ in a setting (run `clock-02`, 16
  runs). On 2.1's tree sign-off read setup 5 to 6 ps over the flow's own extraction and hold
  up to 2.1 ps under it, which set the ECO round's 11 ps hold margin (run `clock-02`); on 2.2's
  layout it reads setup 4.8 ps over (+12.9 against +8.1 ps) and hold 1.3 ps under (+7.1 against
  +8.4 ps).
- The result stream's next-word candidates are kept nets in the RTL (`prs_egress.sv`), so that
  `res_tready` selects between them in one mux level; synthesis had folded the select into
  three-stack gates that cost its port path 30 ps.
- The flow's setup repair holds `scan_en` low, so a scan input is unobservable to it. In 2.0
  its rebuffering put a clock inverter (`CKINVDCx14`) into a scan hop; clock inverters are now
  kept out of data repair, and 2.2 has none in data paths. `BUFx12f` in SLVT, a kind the tree
  uses, also serves 41 data nets of 2.2 as an ordinary buffer (2.1: two; `make tree_report`).
- Sign-off's DRC deck runs on 60 of the die's 297 windows of 10 um a draw. On the 2.2 layout
  the default draw and the 25 seeds picked from the draws probed on 2.1's layout reach 280
  windows, all clean. The 17 windows that they do not reach, 10 of which no draw probed on 2.1
  reached either, are listed in `runs/release-2.2.rst` from the window tool. No whole-die DRC
  was run.
- The views were read back in a small top of the project's, not in the modem. On 2.2's
  insertion range every port budget is met at both corners when read through the models with
  the top's registers at the model's early and late insertion, the RE stream's hold at FF by
  only +2.6 ps, and a modem tree balanced to the model's insertion and derated 5% early leaves
  the RE inputs 5.1 ps short of hold at FF (2.1: 1.5 ps), so the modem must hold them 6 ps
  longer or clock the pin earlier (run `views-07`, `doc/integration.rst`).
- The layout and sign-off use a copy of the kit's `fakeregfile_128x64` abstract whose
  M4 supply bars start 0.096 um from the signal pin edge in place of 0.048 um, because
  the kit's bars are closer to the pins than M4 spacing allows (run `route-01`). Every
  view and figure rests on that copy, and the real macro's abstract must keep its
  supply metal as far from the pins (`doc/integration.rst`, Views).
- The macros have typical-only views and no layout, so timing through their pins,
  power and IR drop are estimates, and the GDS holds them as black boxes.
- In the sign-off draw of `signoff-09` mutant 15 (counter 1's shortened `active` flag)
  survives, and mutant 6 (the detector's busy held at 0 in the readout wait) is set aside by
  sign-off's rule without proof and drawn again; both change nothing at the ports and are
  argued in `tb/README.rst`. Mutant 31 (bit 7 of a TRP's profile count stuck at 0) is
  caught by the case `count`, which takes a count through 127, 128, 255 and 256 but not to
  the end of its range at 65,535, which would take about 400 s of simulation against the
  bench's 40 s (`tb/README.rst`). It took the place of one of the bench's 12 runs, and now also
  carries every order of the `reconfigured` flag. A clock gate's
  enable held at 1 is invisible at the ports and is caught only by the clock gate check of
  `make reset_x`.
- Two `else` branches of the gated profile counter in `prs_sequencer` are never reached,
  because its gate opens only for the branches above them (99.4% of branches).
- Equivalence removes the layout's register copies before it compares. A copy that
  starts unlike its source while its clock gate stays closed is covered only by
  gate-level simulation from random and all-ones starts.
- The flow's two-cycle multicycle on `scan_en` rests on a bench assertion that holds
  the stimulus to the tester rule, not on the tester itself.
- The flow's power estimate reads 4.6 to 4.7% above sign-off's: 44.82 against 42.79 mW on 2.0's
  layout and 45.69 against 43.69 mW on 2.1's (`make power_estimate`, run `clock-02`), and
  45.85 against 43.79 mW on 2.2's (run `views-07`).
- With leaf drivers sized to their load (run `power-04`, runs 2 and 3), sign-off read hold
  +5.4 ps at FF on a commutator SRAM's write data where the flow read +7.3 ps, and the ECO
  round, which keeps 11 ps of hold, had not reached its margin there; the cause in the round
  was not found. A margin of 13 ps gave +11.8 ps (run 8). On release 2.2's layout, without
  those steps, the round also ends short of its margin, at +8.4 ps in the flow, and sign-off
  reads +7.1 ps, again at a commutator SRAM's write data.
- The metal-only ECO stage's new wires couple into base nets with little slack. They are
  routed at each layer's own spacing, so most of their M3 and M4 runs lie one pitch from
  another wire, and in 1.3 two spare flops' scan nets, routed again whole, ran beside the
  TRP 5 enable's wire (`runs/eco-03-enable-tap.rst`). A rule of twice the spacing was
  dropped, because the router gives it up on about a quarter of the new wire, away from
  pins too (`runs/eco-04-trial-2.0.rst`).
  Taps in place of whole routing for such nets stopped on a pin without access. Its
  marker check counts markers at a tap's pin against held shapes as the tap's,
  because the pin is a wire cut from its net; sign-off's `routing`, `lvs` and `parasitics`
  judge the result. It finds a base net for a new register's next state by simulation on
  random vectors, which equivalence checking then proves. It stops on a new register behind
  a clock gate.
- 40 PDN-0110 warnings remain where M6 strap ends at macro edges have no via.

## Releases

| Version | Commit | Delivered |
|---|---|---|
| 1.0 | `36d8232` | GDS, abstract LEF, final netlist, SPEF, Liberty at SS and FF, SDC of `func` and `shift`, the latency and fanout reports (`make views`), and the integration notes |
| 1.1 | `5798790` | the same views from the 1.1 layout. Standard-cell power 37.02 mW against 44.71 mW, from clock gates on idle registers, ring delay lines, a clock tree without `BUFx12f` and flavour recovery; setup +17.3 ps and hold +9.5 ps; SLVT 12.3%; the integration notes renewed for the new insertion and input hold |
| 1.2 | `6e85e29` | the same views from the 1.2 layout with 105 clusters of spare cells (1,680 cells, 0.37 mW), and the metal-only ECO stage (`make metal_eco`) tried on a trial change; standard cells 36.08 mW, setup +16.8 ps, hold +7.6 ps |
| 1.3 | `25ac68e` | the same views from the 1.3 layout: the `reconfigured` flag (report word 0, bit 5) in metal alone on 1.2's base layers, on 11 spare flops and 68 spare gates, masks M1 (via landings) to M4 and V1 to V3 changed; setup +14.9 ps, hold +7.6 ps, standard cells 36.09 mW; the LEF differs from 1.2's only in M3 and M4 obstructions (run `views-04`), and the integration notes gain the flag and the masks |
| 2.0 | `1ca061c` | the 1.6 GHz grade: release 1.3's function laid out anew at 625 ps in 1.3's outline, with every pin in 1.3's place and order (LEF pins equal to 1.3's, run `views-05`); setup +11.5 ps, hold +9.5 ps, standard cells 42.79 mW, SLVT 14.9%, Liberty minimum period 616.0 ps at SS; the RE inputs' hold at the pins open at 160.4 ps |
| 2.1 | `212317e` | **not signed off** (power goal open at 43.69 mW against 43.1 mW): release 2.0's function, outline and pins with a clock tree of SLVT drivers and gates, chains stitched on it and 1,757 hold buffers in place of 7,428; clock 91 ps earlier at SS, hold at the pins within 1.1's bars, setup +14.4 ps, hold +9.2 ps; LEF pins equal to 2.0's (run `views-06`), Liberty minimum period 616.9 ps at SS |
| 2.2 | `b56f45d` | **not signed off** (power goal open at 43.79 mW against 43.1 mW): release 2.1's function, outline, pins and flow with `re_tready` low from the fourth edge that samples `rst_n` low, where releases 1.0 to 2.1 can take a beat there; laid out anew: setup +12.9 ps, hold +7.1 ps, 1,613 hold buffers, SLVT 18.8%; LEF pins equal to 2.1's (run `views-07`), Liberty minimum period 616.9 ps at SS; the RE inputs need 6 ps more hold at FF than a balanced modem tree gives; the integration notes renewed |

Every release rests on estimates wherever the SRAMs take part: timing through their pins,
power and the static drop. Releases 1.0 to 2.2 stay buildable from their commits.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `prs_pkg.sv` holds the sizes (`LANES`) |
| `model/` | bit-exact reference model and the twiddle table |
| `tb/` | top-level testbench, macro simulation models, sign-off simulations |
| `tests/` | model self-checks; `tests/cases/` holds the generated cases and the bad inputs of the project's own checks |
| `constraints/` | sign-off modes `func` and `shift`, and the flow's own constraints |
| `flow/` | one layout script per stage, the floorplan check, the flow gate and the reports |
| `eco/` | the trial change that `make eco_trial` carries through the metal-only ECO stage, outside the build and CI |
| `tools/` | everything specific to the installed synthesis, layout, simulation and equivalence tools, with their versions ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configuration, the locked limits and the open items (`signoff/pending`) |
| `doc/` | the plan, the interface, the integration notes and the design review |
| `runs/` | the table of layout runs and a record of each run that decided something |

## Building and testing

The test command is `make ci`. It runs the model's self-checks, the sign-off
command's lock, design, bench, coverage and mutant checks, the layout flow from
synthesis to GDS at full size, the floorplan check and the flow gate, the early
sign-off on the placed design, the equivalence of the final netlist with the RTL,
the layout reports, and the four-state reset, random-start reset and scan shift
simulations. `make final` builds the layout from this checkout's RTL at 625 ps, and
`make frozen_start` checks its outline, macros and pins against release 1.3's (the sum in
`signoff/outline_pins_1.3.sha256`).
`make signoff` adds the whole sign-off run and the drop bound (`make ir_bound`), and
`make release` the same with the release bars, from a clean checkout with `build/` empty. `make views` writes the
hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes, and
the latency and fanout reports) to `build/views/`, and `make views_read` reads them
back once in a small top and in KLayout. `make power_estimate` runs the workload on the
final netlist (`POWER_STAGE=cts` on the clock tree stage's) and reports the standard cells'
power at TT and their leakage at SS. `make tree_report`, `hold_buffers_report` and
`clock_paths_report` read the clock tree by level (with sign-off's instance power given as
`POWER_INSTANCES`), the hold buffers by what they pad and the clock paths of the worst
endpoints, and `make stage_reports STAGE=4_cts` runs the clock and input hold reports on a
stage's database with parasitics estimated from placement. `make metal_eco ECO_BASE=... ECO_NETLIST=... ECO_REGISTERS=...
ECO_DIR=...` maps a changed netlist onto the spares of another layout, and `make eco_trial`
carries the trial change of `eco/trial` onto the routed layout in `build/flow/final` and runs
sign-off's `frozen`, `equiv` and `routing` on the result. The trial is kept outside the build
and CI; it ran at `b56f45d` on release 2.2's layout (run `eco-06`) and at `212317e` on 2.1's
(run `eco-05`).

The project needs the machine's synthesis, layout, simulation and equivalence tools
(see `tools/`), OpenROAD, Verilator, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off. `build/` may be a link to a cache folder.
