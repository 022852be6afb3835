# tcam_stage

`tcam_stage` is the ternary match stage of a 3.2 Tb/s switch pipeline, built flat in ASAP7 at 1.0 GHz. Each cycle it samples a 512-bit header vector with a valid and a 4-bit tenant, builds a 96-bit key from 12 header bytes through a byte crossbar, reads one 256-bit word from each of 16 `fakeram7_64x256` SRAMs, and ANDs the words into a match vector with one bit per rule. The vector is masked by the tenant's rule window and the rule-valid vector, and a priority encoder returns hit and the lowest matching rule index seven cycles after the header, on the east edge beside the same header. A host rewrites rules over AXI4-Lite in the cycles that carry no header. The switch has 48 copies.

![Clock-tree database of the first full pass (frozen RTL, tree stage at commit c2e142d): three macro columns of six, five and five SRAMs with shared pin channels](runs/clock-tree.png)

The design is **not signed off**. The RTL is frozen, and the bench, constraints and flow are in place at full size. The first full `make signoff` run from a clean checkout passed the clock tree and a global route with no overflow, and was stopped in detailed routing. There is no GDS or sign-off verdict yet (see Status).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1.0 lookup/ns | 1.0 lookup/ns | bench workload, commit c08c66c ([record](runs/bench-mutants-coverage.rst)) |
| Header-to-result latency | at most 7 cycles | 7 cycles in every run | bench, commit c08c66c |
| Rule write | at most 160 free cycles | at most 138 | bench, commit 47835f0; 132 in the workload at c08c66c |
| No lookup sees a partly written rule | none | none in 12 runs | bench, commit c08c66c |
| Coverage of lines and branches | 90% | 100% and 100% | `--only mutants,coverage`, commit c08c66c, and CI |
| Mutants caught (all, control) | 85%, 70% | 29 of 30, 18 of 20 | same run |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack >= 0 | +132.0 ps after placement (ideal clocks); no miss at the global route after the clock tree (estimates); routed figure not yet measured | clean clone, commits d469dcf and 712e48a ([placement](runs/rule-index-copy.rst), [tree](runs/clock-tree.rst)) |
| Hold at FF and SS, 10 ps uncertainty | slack >= 0 | 3,086 misses at the global route, worst -151.2 ps, not repaired in this pass | clean clone, commit 712e48a ([record](runs/clock-tree.rst)) |
| SRAM clock lead | about 95 ps at SS, at least 50 ps at FF | 10.5 to 85.6 ps at SS and 19.0 to 76.7 ps at FF in the tree stage; 13.1 to 38.4 ps at SS on a fresh global route | clean clone, commit c2e142d ([record](runs/clock-tree.rst)) |
| Port budgets, SDC limits, constraints | as locked | `sdc`, `constrained`, `exceptions` pass | `signoff --early` on the placed database, CI |
| Outline | 2:1 at 52% starting utilization | 359.64 x 179.82 um die (64,670 um2), 357.48 x 177.66 um core, 52.0%, fixed at RTL freeze | clean clone, commit d469dcf ([record](runs/rtl-freeze.rst)) |
| Pin sides and order | plan | pass | `make check-floorplan`, CI |
| Signal layers | M1 to M7 | M2 to M7, 0 overflow on every layer at the global route of the route stage | clean clone, commit 712e48a |
| Static IR drop, 4 mW per SRAM | 2% per rail | not measured | |
| SLVT share | at most 25% of cells | 0% after placement | clean clone, commit d469dcf |
| Cells | about 50,000 (ceiling 100,000) | 57,509 placed | clean clone, commit d469dcf |

## Status

RTL freeze: commit c08c66c, with the outline above ([record](runs/rtl-freeze.rst)).

Closed: the specification, the review table, the RTL at 16 slices with per-slice copies of the rule index, the self-checking bench with its reference model, mutants and coverage (in CI), the four-state reset simulation, the constraints of both modes, the floorplan, pins, power grid, scan chains and the `scan_en` buffer tree, placement at the slow corner, and the project's own sign-off scripts: the scan shift simulation, the clock report, the bus plan, the SLVT share and the hand-off views.

The slice count is 16, not the 20 first planned, because trial synthesis put 16 slices nearest the 50,000-cell estimate ([record](runs/trial-synthesis.rst)). The key is therefore 96 bits and the design has 16 SRAMs.

Open:

- a full `make signoff` run to the end: the first one (clean clone, route stage at commit 712e48a) was stopped in its second detailed-route iteration ([record](runs/first-full-pass.rst)), so detailed routing, GDS, the `signoff run` verdict and the project's own checks on the final database are still to come, and `signoff/pending` is written from the first run that finishes,
- hold at FF: the tree is balanced at SS only, and this pass routes without the hold repair ([record](runs/clock-tree.rst)),
- the SRAM clock lead, short of the plan ([record](runs/clock-tree.rst)),
- IR drop, power, DRC and LVS, which the full run measures,
- the bus plan from the routed database (`doc/bus_plan.rst` still holds figures from an earlier global route, and says so),

## Building

The project needs the tools of this machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout and the sign-off command `signoff`, which is the project's sign-off and the only source of SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage, the four-state reset simulation, the flow through global placement, `signoff --early` on the placed database, and the floorplan check. It ends with a passed and failed count. |
| `make signoff` | The flow to GDS, `signoff run signoff/tcam_stage.toml` in full, then the project's own checks: scan shift through every chain, the four-state reset simulation, the floorplan check on the final database, the SLVT share, the clock report at SS and FF, and the bus plan. It takes hours and fails unless every part passes. |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | The flow by stage in `build/flow`. A stage runs again when the content of its inputs changes. |
| `make handoff` | GDS, LEF abstract, netlist, SPEF and Liberty of each corner, and the constraints, in `build/handoff`. |
| `make report-STAGE` | Timing by path group at both corners and the cell counts of one database, for example `make report-3_place`. |
| `make trial-synth` | Synthesis at 16, 20 and 24 slices, with cell counts. |
| `bash tb/run_reset_x.sh` | Four-state reset simulation in Icarus. |
| `bash scripts/scan_shift.sh NETLIST.v` | Scan shift simulation through every chain of a netlist. |

`build/` is a link to a folder under `/var/cache`, made by hand and never committed; a clean checkout creates it as a plain folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tcam_pkg.sv` holds the slice count |
| `model/` | Simulation model of `fakeram7_64x256` |
| `tb/` | Reference model, self-checking bench, four-state reset simulation |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS settings by stage and the hook scripts; `flow/floorplan/` holds outline, macros, pins, taps and power grid |
| `scripts/` | Scan swap and stitch, floorplan check, cell counts, layout picture, CI steps |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Plan, interface, design review and integration notes |
| `runs/` | Run records and the table of runs |
