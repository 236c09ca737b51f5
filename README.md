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

## Targets and results

Figures come from commit `faecd9d`: the layout flow run into `build/flow` and the
whole run of `make signoff`, which ran `signoff run signoff/centaury_prs.toml` and the
project's own checks on that layout. The sign-off figures are in `runs/signoff.csv`
and the layout reports in `runs/reports-02-frozen-outline.rst`. Timing through the
SRAMs rests on their typical-only views and is an estimate, and so are power and IR
drop.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, slow corner setup | 709 ps, 20 ps uncertainty, 5% OCV | +14.0 ps | sign-off `slack` |
| Hold, fast corner | 10 ps uncertainty | +6.6 ps | sign-off `slack` |
| Scan shift mode | 10 ns | setup +5.65 ns, hold +6.6 ps | sign-off `slack` |
| Port budgets and port-register skew | 30 ps from the mean | -2.8 to +9.3 ps | sign-off `clocks`, `make clock_report` |
| SLVT share | at most 35% | 25.8% | `make vt_report` |
| Outline | 4:1 strip, 62% | core 327.24 x 81.81 um (4.0:1), 62.1% at synthesis, 70.4% placed | sign-off `placement`, `make flow_check` |
| Fixed-latency path | at most 36 stages beyond storage | 32, equal to the model; worst stage +1.8 ps | `make latency_report` |
| Control-register fanout | at most 24 | 24 | `make fanout_report` |
| Sustained rate | one profile per 512 cycles, no stall | 512 cycles, 0 stall cycles | bench `workload` |
| Static IR drop | 3% per rail | VDD 2.52% (17.6 mV), VSS 2.46% (17.2 mV) | sign-off `ir` |
| Size | about 82,000 cells | 70,679 synthesized, 79,833 placed logic cells | sign-off `size`, `layout` |
| Router violations, DRC, LVS | none | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Coverage, mutants | 90%, 85% and 70% | 100% lines, 99.7% branches; 28 of 30 and 20 of 20 | sign-off `coverage`, `mutants` |
| Equivalence, gate-level simulation | pass | pass | sign-off `equiv`, `rtl`, `gatesim`; `make equiv` |
| Reset and scan | no unknown control output after 6 edges; every chain shifts | pass | `make reset_x reset_random scan_shift` |

Die 329.40 x 83.97 um (27,659.7 um2). Power on the workload is 230 mW, 186 mW of it in the macros.

## State

The design is **signed off**. The whole run of `make signoff` on the layout of
`faecd9d` ended in SIGNOFF PASS, with 29 checks passed and frozen, antenna, rebuilt,
levels and faults not applicable, and the project's own checks passed
(`runs/signoff-02-frozen-outline.rst`, `runs/reports-02-frozen-outline.rst`).
`signoff/pending` is empty.

The RTL is frozen at commit `aba6f3e`, the last to change `rtl/`. The outline is
frozen with it: die 329.40 x 83.97 um (27,659.7 um2), core 327.24 x 81.81 um, set in
`flow/settings.tcl` and held by the floorplan check. A later RTL change needs a
reason from a report, a review or a failing test.

There is one level, so flat timing across a hierarchy does not apply.

Closed: the specification and review table, the reference model and cases, the RTL at
full size with two lanes, the testbench with coverage and mutants in CI, constraints by
mode, the flow from synthesis to GDS with scan, clock tree, routing and an ECO stage,
the power grid for the 3% drop, the hand-off views, and the project's own checks
(four-state and random-start reset, scan shift with the `scan_en` timing rule, latency,
fanout, clock, Vt and floorplan reports, flow gate).

Open and known weaknesses:

- Two mutants survive that change nothing at the ports: a counter constant and a
  clock gate's test enable stuck at 1 (`tb/README.rst`).
- Equivalence removes the layout's register copies before it compares. A copy that
  starts unlike its source while its clock gate stays closed is covered only by
  gate-level simulation from random and all-ones starts.
- The macros have typical-only views and no layout, so timing through their pins,
  power and IR drop are estimates, and the DRC deck sees them as black boxes.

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
`make signoff` adds the whole sign-off run, and `make views` writes the hand-off
views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) to `build/views/`.

The project needs the machine's synthesis, layout, simulation and equivalence tools
(see `tools/`), OpenROAD, Verilator, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off. `build/` may be a link to a cache folder.
