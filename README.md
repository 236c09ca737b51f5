# Centaury-PRS

Centaury-PRS is the PRS RSTD measurement engine of an LTE/NR handset modem. It takes
the PRS resource elements of one slot at a time from the OFDM demodulator on a 64-bit
AXI4-Stream, descrambles them with the Gold sequence of TS 38.211 or TS 36.211,
combines the slot's comb-staggered symbols per subcarrier, turns each slot into a
1,024-bin delay profile with a radix-2^2 pipeline, and adds the profile's power into
a 256-bin window for each of eight TRPs. On request it reports the first bin above a
noise-derived threshold, its neighbours, the peak and the noise floor on a second
AXI4-Stream. It is one flat ASAP7 hard macro with one clock at 1.41 GHz (709 ps) and
20 SRAM macros.

![Layout](doc/layout.png)

The picture shows the placed standard cells (pink), the 20 SRAM macros (pale boxes
with their names) and the M7 supply straps that run north to south. The band along the
middle line is the viewer's pin mark, drawn at the centre of every M7 strap because each
strap is a supply pin, and the marks on the west and east edges are the signal pins.

## Targets and results

Figures come from the release run of commit `36d8232` (`make release`, which
rebuilt the layout from a clean checkout and ran `signoff run --release` and the
project's own checks on it). Its layout is the one signed off in run `signoff-02`, and
the sign-off figures are in `runs/signoff.csv` and `runs/release-1.0.rst`. Timing
through the SRAMs rests on their typical-only views and is an estimate, and so are
power and IR drop.

The bar column gives the value that each figure was checked against, and by what.

| Target | Bar checked | Measured | Checked by |
|---|---|---|---|
| Setup, SS, 709 ps with 20 ps uncertainty and 5% OCV | slack at least 0 | +14.0 ps | sign-off `slack` |
| Hold, FF, 10 ps uncertainty | slack at least 0 | +6.6 ps | sign-off `slack` |
| Scan shift mode, 10 ns | slack at least 0 | setup +5.65 ns, hold +6.6 ps | sign-off `slack` |
| Port budgets | the specification's delays, no easier | held | sign-off `sdc` |
| Port-register skew | 30 ps from the mean register arrival (own); 35.45 ps (sign-off) | -2.8 to +9.3 ps (own, SS); 10.2 ps (sign-off, SS) | `make clock_report`; sign-off `clocks` |
| SLVT share | at most 35% of logic cells | 25.8% | `make vt_report` |
| Outline | die 27,660 um2 at most, 4:1 strip, 62% at synthesis | die 27,659.7 um2, core 327.24 x 81.81 um (4.0:1), 62.1% at synthesis, 70.4% placed | sign-off `goals`, `placement`; `make flow_check` |
| Fixed-latency path | at most 36 stages beyond storage, equal to the model | 32, equal to the model; worst stage +1.8 ps | `make latency_report` |
| Control-register fanout | at most 24 loads | 24 | `make fanout_report` |
| Sustained rate | 512 cycles a profile, 0 stall cycles | 512 cycles, 0 stall cycles | bench `workload`, sign-off `goals` |
| Static IR drop | 3% per rail | VDD 2.52% (17.6 mV), VSS 2.46% (17.2 mV) | sign-off `ir` |
| Size | about 82,000 placed cells; synthesized cells at most 164,000 (the locked ceiling) | 70,599 by sign-off's count (buffers and ties aside), 79,833 placed logic cells | sign-off `size`, `placement` |
| Router violations, DRC, LVS | none | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20 | sign-off `mutants` |
| Equivalence, gate-level simulation | proved equal; every run passes | pass | sign-off `equiv`, `rtl`, `gatesim`; `make equiv` |
| Reset, clock gates and scan | no unknown control output after 6 edges; no gated edge while a gate is closed; every chain shifts | pass | `make reset_x reset_random scan_shift` |
| Own checks as planted faults | each fails on its bad input | 11 of 11 | sign-off `faults` |

Die 329.40 x 83.97 um (27,659.7 um2). Power on the workload is 230 mW, 186 mW of it in
the macros.

## State

The design is **signed off** and released as version 1.0. The release run of
`make release` on `36d8232` ended in SIGNOFF PASS with the release bars
(`runs/release-1.0.rst`). `signoff/pending` is empty.

The RTL is frozen at commit `aba6f3e`, the last to change `rtl/`. The outline is
frozen with it: die 329.40 x 83.97 um (27,659.7 um2), core 327.24 x 81.81 um, set in
`flow/settings.tcl`, held by the floorplan check and bounded by the locked limits. A
later change to either needs a reason from a report, a review or a failing test.

There is one level, so flat timing across a hierarchy does not apply.

Closed: the specification and review table, the reference model and cases, the RTL at
full size with two lanes, the testbench with coverage and mutants in CI, constraints by
mode, the flow from synthesis to GDS with scan, clock tree, routing and an ECO stage,
the power grid for the 3% drop, the hand-off views read back once, and the project's
own checks (four-state and random-start reset with the clock gate check, scan shift
with the `scan_en` timing rule, latency, fanout, clock, Vt and floorplan reports, flow
gate), each planted as a sign-off fault.

Known weaknesses:

- The layout and sign-off use a copy of the kit's `fakeregfile_128x64` abstract whose
  M4 supply bars start 0.096 um from the signal pin edge in place of 0.048 um, because
  the kit's bars are closer to the pins than M4 spacing allows (run `route-01`). Every
  view and figure rests on that copy, and the real macro's abstract must keep its
  supply metal as far from the pins (`doc/integration.rst`, Views).
- The macros have typical-only views and no layout, so timing through their pins,
  power and IR drop are estimates, and the GDS holds them as black boxes.
- Two mutants survive that change nothing at the ports. The transform clock gate's
  test enable stuck at 1 is caught by the clock gate check of `make reset_x`, and no
  functional observation tells counter 1's shortened `active` flag apart
  (`tb/README.rst`).
- Equivalence removes the layout's register copies before it compares. A copy that
  starts unlike its source while its clock gate stays closed is covered only by
  gate-level simulation from random and all-ones starts.
- The flow's two-cycle multicycle on `scan_en` rests on a bench assertion that holds
  the stimulus to the tester rule, not on the tester itself.
- Sign-off's DRC deck runs on 60 of the die's 297 windows of 10 um. Two more draws
  ran on the same layout and passed. The draws overlap, so about 134 distinct windows
  were checked, and no whole-die DRC was run (`runs/release-1.0.rst`).
- Hold at FF is +6.6 ps. Flat timing at a top has been seen 4 to 6 ps worse than the
  block alone, so little margin is left if the modem times the block flat.
- The views were read back in a small top of our own, not in the modem.
- 40 PDN-0110 warnings remain where M6 strap ends at macro edges have no via.

## Releases

| Version | Commit | Delivered |
|---|---|---|
| 1.0 | `36d8232` | GDS, abstract LEF, final netlist, SPEF, Liberty at SS and FF, SDC of `func` and `shift`, the latency and fanout reports (`make views`), and the integration notes |

Release 1.0 rests on estimates wherever the SRAMs take part: timing through their
pins, power and the static drop. Its known weaknesses are those listed above.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `prs_pkg.sv` holds the sizes (`LANES`) |
| `model/` | bit-exact reference model and the twiddle table |
| `tb/` | top-level testbench, macro simulation models, sign-off simulations |
| `tests/` | model self-checks; `tests/cases/` holds the generated cases and the bad inputs of our own checks |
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
simulations.
`make signoff` adds the whole sign-off run, and `make release` the same run with the
release bars, from a clean checkout with `build/` empty. `make views` writes the
hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes, and
the latency and fanout reports) to `build/views/`, and `make views_read` reads them
back once in a small top and in KLayout.

The project needs the machine's synthesis, layout, simulation and equivalence tools
(see `tools/`), OpenROAD, Verilator, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off. `build/` may be a link to a cache folder.
