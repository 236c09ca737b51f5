# Centaury-PRS

Centaury-PRS is the PRS RSTD measurement engine of an LTE/NR handset modem. It takes
the PRS resource elements of one slot at a time from the OFDM demodulator on a 64-bit
AXI4-Stream, descrambles them with the Gold sequence of TS 38.211 or TS 36.211,
combines the slot's comb-staggered symbols per subcarrier, turns each slot into a
1,024-bin delay profile with a radix-2^2 pipeline, and adds the profile's power into
a 256-bin window for each of eight TRPs. On request it reports the first bin above a
noise-derived threshold, its neighbours, the peak and the noise floor on a second
AXI4-Stream, and since release 1.3 whether the TRP's context changed during the
measurement. It is one flat ASAP7 hard macro with one clock at 1.41 GHz (709 ps) and
20 SRAM macros.

![Layout](doc/layout.png)

The picture shows the placed standard cells (pink), the 20 SRAM macros (pale boxes
with their names) and the M7 supply straps that run north to south. The band along the
middle line is the viewer's pin mark, drawn at the centre of every M7 strap because each
strap is a supply pin, and the marks on the west and east edges are the signal pins.

## Targets and results

Release 1.3 is a metal-only change on release 1.2's base layers: `make final` rebuilds the
1.2 layout from its RTL, checks it against the 1.2 release's GDS and DEF sums, and carries
the `reconfigured` flag onto its spare cells (`eco/reconfigured`). Figures come from the
release run `release-1.3`: `make release` on a clean checkout of commit `25ac68e` with `build/`
empty, which rebuilt the base with the 1.2 sums, the same 1.3 layout as the recorded run
`signoff-06` (whose figures `runs/signoff.csv` holds), and ended in **SIGNOFF PASS** with the
release bars; and from the project's own checks on the same layout. Timing through the SRAMs
rests on their typical-only views and is an estimate, and so are power and IR drop.

The bar column gives the value that each figure was checked against, and by what.

| Target | Bar checked | Measured | Checked by |
|---|---|---|---|
| Setup, SS, 709 ps with 20 ps uncertainty and 5% OCV | slack at least 0; goal +14 ps | +14.9 ps | sign-off `slack`, `goals` |
| Hold, FF, 10 ps uncertainty | slack at least 0; goal +6.5 ps | +7.6 ps | sign-off `slack`, `goals` |
| Scan shift mode, 10 ns | slack at least 0 | setup +5.6 ns, hold +7.6 ps | sign-off `slack` |
| Standard-cell power on the workload | goal 38.0 mW (15% below 1.0's 44.71 mW) | 36.09 mW | sign-off `power`, `goals` |
| Port budgets | the specification's delays, no easier | held | sign-off `sdc` |
| Port-register skew | 30 ps from the mean register arrival (own); 35.45 ps (sign-off) | -0.5 to +22.2 ps (own, SS); 21.0 ps (sign-off, SS) | `make clock_report`; sign-off `clocks` |
| SLVT share | at most 35% of logic cells; 1.0's 25.8% | 10.6%, spares in | `make vt_report` |
| Outline | die 27,660 um2 at most, 4:1 strip, 62% at synthesis (frozen) | die 27,659.7 um2, core 327.24 x 81.81 um (4.0:1), 60.9% at synthesis, 71.3% placed | sign-off `goals`, `placement`; `make flow_check` |
| Fixed-latency path | at most 36 stages beyond storage, equal to the model | 32, equal to the model; worst stage +8.5 ps (flow extraction) | `make latency_report` |
| Control-register fanout | at most 24 loads | 24 | `make fanout_report` |
| Sustained rate | 512 cycles a profile, 0 stall cycles | 512 cycles, 0 stall cycles | bench `workload`, sign-off `goals` |
| Static IR drop | 3% per rail | VDD 2.52% (17.6 mV), VSS 2.45% (17.2 mV) | sign-off `ir` |
| Size | about 82,000 placed cells; synthesized cells at most 164,000 (the locked ceiling) | 66,733 by sign-off's count of the 1.3 netlist (buffers and ties aside); 80,820 placed logic cells, unchanged from 1.2, of which 65,087 from synthesis, 4,463 repair, 6,972 hold buffers, 1,360 register copies, 981 clock tree buffers, 170 port buffers, 107 clock gates and 1,680 spare and tie cells | sign-off `size`, `placement` |
| Router violations, DRC, LVS, parasitics | none; DRC on draws that cover the windows the change touched | 0, pass, pass, pass; DRC on the default draw and six seeds, which reach all 53 windows that the change touched (`runs/release-1.3.rst`) | sign-off `routing`, `drc`, `lvs`, `parasitics` |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | sign-off `coverage` |
| Mutants | 28 of 30 and 20 of 20 caught | 29 of 30 and 20 of 20 | sign-off `mutants` |
| Equivalence, frozen base, gate-level simulation | proved equal; 0 cells added, removed, resized or moved, M5 to M9 and V4 to V9 unchanged; every run passes | pass | sign-off `equiv`, `rtl`, `frozen`, `gatesim`; `make equiv` |
| Reset, clock gates and scan | no unknown control output after 6 edges; no gated edge while any of the 107 gates is closed; every chain shifts, the 11 spare flops of the change in place | pass | `make reset_x reset_random scan_shift` |
| Own checks as planted faults | each fails on its bad input | 13 of 13 in the release run, the 5 marked for a release among them | sign-off `faults` |

Die 329.40 x 83.97 um (27,659.7 um2). Power on the workload is 221.6 mW, 185.6 mW of it
in the macros.

### Release 1.2 against 1.3

Sign-off's figures, `signoff-04` against the release run `release-1.3`, and the stage's own
reports (`build/flow/eco`):

| Figure | 1.2 (`4a3d4bd`) | 1.3 (`25ac68e`) |
|---|---|---|
| Spare flops used and left | 0, 210 | 11, 199 |
| Spare gates used and left | 0, 1,260 | 68, 1,192 |
| Placed cells, cell area | 80,820, 12,150 um2 | the same cells in the same places |
| Standard-cell power | 36.08 mW | 36.09 mW |
| Setup, SS | +16.8 ps | +14.9 ps |
| Hold, FF | +7.6 ps | +7.6 ps |
| Held layers | | M5 to M9 and V4 to V9 unchanged; 128 nets on M1 to M4, 2,371 um of wire against 2,134 um of pin half-perimeter (1.11), 2,183 vias |
| Masks changed | | M1 (via landings), V1, M2, V2, M3, V3, M4 |

The change is specified in `doc/interface.rst`, modelled, and tested by the `count` run. Release 1.2's RTL fails
the `count`, `order`, `random` and `saturation` runs, at 31 report words in all, each in word 0
bit 5 alone; `tests/check_report_changes.py` holds every case's expected reports to 1.2's in the
same way. Its cost and each RTL
that was tried on the spares are in `eco/reconfigured/README.rst` and
`runs/eco-02-reconfigured.rst`. The first layout of the change missed the setup goal by 1.6 ps
(`signoff-05`): the flag's tap on the parser's shared decode looped round a via of the wire
that it joined, and every fF on that net costs each clock gate enable about 5 ps. The stage now
joins a tap at the stubs of that wire too, which made the tap 2.6 um straight and the
enables' paths +14.9 ps (`runs/eco-03-enable-tap.rst`).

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

Release 1.3 (`25ac68e`) is **signed off**: it adds the `reconfigured` report flag in metal
alone on release 1.2's base layers, and its release run ended in SIGNOFF PASS with `frozen`
judged against 1.2's base (0 cells added, removed, resized or moved; M5 to M9 and V4 to V9
unchanged). `signoff/pending` is empty. The base is rebuilt from this checkout (1.2's RTL by
reversing `eco/reconfigured/rtl.patch`) and must match the 1.2 release's GDS and DEF sums
before the change is carried (`make base_check`, planted fault `base_sum_wrong`).

The outline stayed frozen: die 329.40 x 83.97 um (27,659.7 um2), core 327.24 x 81.81 um, set in
`flow/settings.tcl`, held by the floorplan check and bounded by the locked limits. There is one
level, so flat timing across a hierarchy does not apply.

Closed: the specification and review tables, the reference model and cases, the RTL at
full size with two lanes and 107 clock gates, the testbench with coverage and mutants in CI,
constraints by mode, the flow from synthesis to GDS with scan, clock tree, routing, a flavour
recovery stage and an ECO stage, 105 clusters of spare cells, the metal-only ECO stage with its
marker, scan and held-layer reports, carrying release 1.3's flag on 1.2's base with `[frozen]`
judged and signed off, the power grid for the 3% drop, the flow's own power estimate on the
workload's activity, the hand-off views of 1.3 read back, and the project's own checks (four-state and random-start
reset with the clock gate check on every gate, scan shift with the `scan_en` timing rule,
latency, fanout, clock, Vt and floorplan reports, the flow gate with both sign-off modes, the
base sums and the report changes against 1.2), each planted as a sign-off fault.

Open: none of the release's items. The weaknesses below stay.

Known weaknesses:

- The layout and sign-off use a copy of the kit's `fakeregfile_128x64` abstract whose
  M4 supply bars start 0.096 um from the signal pin edge in place of 0.048 um, because
  the kit's bars are closer to the pins than M4 spacing allows (run `route-01`). Every
  view and figure rests on that copy, and the real macro's abstract must keep its
  supply metal as far from the pins (`doc/integration.rst`, Views).
- The macros have typical-only views and no layout, so timing through their pins,
  power and IR drop are estimates, and the GDS holds them as black boxes.
- One mutant of the sign-off draw survives (`release-1.3`): counter 1's shortened `active`
  flag, argued in `tb/README.rst`. Mutant 31 (bit 7 of a TRP's profile count stuck at 0) is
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
- The flow's setup repairs hold `scan_en` low, as sign-off's functional mode does, and
  its final check times both modes. Release 1.3 meets the +14 ps setup goal by 0.9 ps, at
  the clock gate enable of TRP 1's first context group; the next path, in the transform,
  has +15.3 ps. The stage's own extraction reads the 1.3 layout's worst path at +4.9 ps, so
  it judges a change only relative to the base (+2.8 ps there).
- Sign-off's DRC deck runs on 60 of the die's 297 windows of 10 um. The default draw and
  seeds 2, 7, 11, 13, 22 and 25 reach all 53 windows that the 1.3 change touched and pass
  (`runs/release-1.3.rst`); no whole-die DRC was run.
- The port slack of the result stream depends on which register near the mean clock
  arrival a timer takes as the reference, by up to 15 ps. The flow keeps 20 ps in hand
  there (`constraints/flow.sdc`).
- The views were read back in a small top of the project's, not in the modem. The inputs now
  need more hold at the pin than in 1.0, because the clock tree's insertion rose by
  about 60 ps (`doc/integration.rst`).
- The flow's power estimate reads 2 to 5% above sign-off's.
- The RE inputs need 5 ps more advance at FF than a modem tree balanced to the model's
  insertion gives. The least padded RE input (`re_tdata[34]`) sets it, not the west port
  register `pin_beat[13]`, which is clocked up to 22 ps after the mean arrival (1.1: 7 ps)
  because the tree put it one level deeper; the clock tree is held in 1.3, and the base-layer
  change that would restore 1.1's figure is in `doc/integration.rst` (run `timing-01`).
- Hold at FF fell from +9.5 to +7.6 ps in 1.2 on one scan hop, `res_tlast` to
  `res_tdata[16]/SI`, whose launch flop the setup repair swapped to SLVT (run `timing-01`).
- The ECO round's margin repair did nothing on the 1.2 layout (the router's repair priced
  every step above its gain), so setup holds +16.8 ps without the 20 ps margin that 1.1's round kept.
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

Every release rests on estimates wherever the SRAMs take part: timing through their pins,
power and the static drop. Releases 1.0 to 1.3 stay buildable from their commits.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `prs_pkg.sv` holds the sizes (`LANES`) |
| `model/` | bit-exact reference model and the twiddle table |
| `tb/` | top-level testbench, macro simulation models, sign-off simulations |
| `tests/` | model self-checks; `tests/cases/` holds the generated cases and the bad inputs of the project's own checks |
| `constraints/` | sign-off modes `func` and `shift`, and the flow's own constraints |
| `flow/` | one layout script per stage, the floorplan check, the flow gate and the reports |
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
simulations. `make final` builds release 1.2's base from this checkout, checks its GDS and DEF
against the 1.2 release's sums (`make base_check` alone) and carries release 1.3's change
onto its spares; `make base` stops at the base.
`make signoff` adds the whole sign-off run, and `make release` the same run with the
release bars, from a clean checkout with `build/` empty. `make views` writes the
hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes, and
the latency and fanout reports) to `build/views/`, and `make views_read` reads them
back once in a small top and in KLayout. `make power_estimate` runs the workload on the
final netlist (`POWER_STAGE=cts` on the clock tree stage's) and reports the standard cells'
power at TT and their leakage at SS. `make metal_eco ECO_BASE=... ECO_NETLIST=... ECO_REGISTERS=...
ECO_DIR=...` maps a changed netlist onto the spares of another layout, and `make eco_trial`
carries the trial change of `eco/trial` onto the routed layout in `build/flow/final` and runs
sign-off's `frozen`, `equiv` and `routing` on the result.

The project needs the machine's synthesis, layout, simulation and equivalence tools
(see `tools/`), OpenROAD, Verilator, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off. `build/` may be a link to a cache folder.
