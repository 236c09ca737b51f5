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

Figures come from commit `f938182` (RTL of `aba6f3e`): the layout flow run into
`build/flow` and the whole sign-off run `signoff run signoff/centaury_prs.toml`, whose
figures are in `runs/signoff.csv`. The layout reports come from the same flow on
`c878f85`, whose layout differs only by the renamed scan tie net (`runs/`). Timing
through the SRAMs rests on their typical-only views and is an estimate, and so are
power and IR drop.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, slow corner setup | 709 ps, 20 ps uncertainty, 5% OCV | +20.5 ps | sign-off `slack` |
| Hold, fast corner | 10 ps uncertainty | +7.2 ps | sign-off `slack` |
| Scan shift mode | 10 ns | setup +5.67 ns, hold +7.2 ps | sign-off `slack` |
| Port budgets and port-register skew | 30 ps from the mean | -9.9 to +5.6 ps | sign-off `clocks`, `make clock_report` |
| SLVT share | at most 35% | 23.2% | `make vt_report` |
| Outline | 4:1 strip, 62% | core 327.24 x 81.81 um (4.0:1), 62% at synthesis, 71.3% placed | `make vt_report` |
| Fixed-latency path | at most 36 stages beyond storage | 32, equal to the model; worst stage +17.4 ps | `make latency_report` |
| Control-register fanout | at most 24 | 24 | `make fanout_report` |
| Sustained rate | one profile per 512 cycles, no stall | 512 cycles, 0 stall cycles | bench `workload` |
| Static IR drop | 3% per rail | VDD 6.27%, VSS 7.57% (**open**) | sign-off `ir` |
| Size | about 82,000 cells | 70,679 synthesized, 80,447 placed logic cells | sign-off `size`, `runs/` |
| Router violations, DRC, LVS | none | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Coverage, mutants | 90%, 85% and 70% | 100% lines, 99.7% branches; 28 of 30 and 20 of 20 | sign-off `coverage`, `mutants` |
| Equivalence, gate-level simulation | pass | pass | sign-off `equiv`, `rtl`, `gatesim` |

Die 329.40 x 83.97 um (27,660 um2). Power on the workload is 231 mW.

## State

The design is **not signed off**. The last whole run ends in SIGNOFF FAIL on one
check, the static IR drop, which stands in `signoff/pending` with its figure. Every other
check passed: lock, design, bench, coverage, mutants, gate-level simulation, size,
equivalence, the RTL comparison, structure, crossings, placement, macros, grid,
routing, power, DRC, LVS, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals (antenna, frozen, rebuilt, levels, faults and record
had nothing to judge).

Closed: the specification and review table, the reference model and cases, the RTL at
full size with two lanes, the testbench, constraints by mode, the flow from synthesis
to GDS with scan, clock tree, routing and an ECO stage, the hand-off views, and the
project's own checks (four-state reset, scan shift, latency, fanout, clock, Vt and
floorplan reports, flow gate).

Open:

- Static IR drop over 3% (`signoff/pending`). The power grid has not yet been redrawn
  for it.
- The RTL is not yet frozen. Two mutants survive that change nothing at the ports
  (`tb/README.rst`). The four-state reset check does not reach the gated registers of
  R9, which rest on the gate-level runs from all ones.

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
the layout reports, and the four-state reset and scan shift simulations.
`make signoff` adds the whole sign-off run, and `make views` writes the hand-off
views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) to `build/views/`.

The project needs the machine's synthesis, layout, simulation and equivalence tools
(see `tools/`), OpenROAD, Verilator, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off. `build/` may be a link to a cache folder.
