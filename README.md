# tcam_stage

`tcam_stage` is the ternary match stage of a 3.2 Tb/s switch pipeline, built flat in ASAP7 at 1.0 GHz. Each cycle it samples a 512-bit header vector with a valid and a 4-bit tenant, builds a 96-bit key from 12 header bytes through a byte crossbar, reads one 256-bit word from each of 16 `fakeram7_64x256` SRAMs, and ANDs the words into a match vector with one bit per rule. The vector is masked by the tenant's rule window and the rule-valid vector, and a priority encoder returns hit and the lowest matching rule index seven cycles after the header, on the east edge beside the same header. A host rewrites rules over AXI4-Lite in the cycles that carry no header. The switch has 48 copies.

![Final routed database of the first full pass (clean clone, route at commit 12f68df): cells in blue, the sixteen SRAMs in three macro columns in grey, M7 straps and wires in orange](runs/final-layout.png)

The design is **not signed off**. The RTL is frozen, and a full `make signoff` has run from a clean checkout to GDS (route stage at commit 12f68df, sign-off again at b0a6e65). `signoff run` gave SIGNOFF FAIL at 12f68df and SIGNOFF OPEN at b0a6e65, where every item that fails stands in [`signoff/pending`](signoff/pending): hold, slew, unbuffered scan ports, clock-pin slew and IR drop ([record](runs/first-full-pass.rst)).

A second pass that fixes each class at its cause is in the flow (floorplan to route, commits 01adb5e to f934f2f) and has reached detailed routing in a clean clone; `signoff run` has not measured it yet. The table below is still the first pass's ([closure records](#status)).

## Targets and results

Unless a row says otherwise, the figures come from `make signoff` in a clean clone: flow at 12f68df, `signoff run` and the own checks at b0a6e65 on the same database.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1.0 lookup/ns | 1.0 lookup/ns | bench workload, and `goals` of `make signoff` |
| Header-to-result latency | at most 7 cycles | 7 cycles in every run | bench, `goals` |
| Rule write | at most 160 free cycles | 132 in the workload, at most 138 in any run | `goals`; bench at 47835f0 for 138 ([record](runs/bench-mutants-coverage.rst)) |
| No lookup sees a partly written rule | none | none | bench, and `gatesim` on the synthesized and final netlists |
| Coverage of lines and branches | 90% | 100% and 100% | `coverage`, and CI |
| Mutants caught (all, control) | 85%, 70% | 29 of 30, 18 of 20 | `--only mutants,coverage` at c08c66c; `mutants` passes in `make signoff` |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack >= 0 | +62.1 ps, routed and extracted; met at TT and FF and in shift mode | `slack` |
| Hold at every corner, 10 ps uncertainty | slack >= 0 | **fails**: 1,203 endpoints at FF, worst -147.6 ps; 1,001 at SS, worst -141.9 ps; not repaired in this pass | `slack` ([pending](signoff/pending), [tree record](runs/clock-tree.rst)) |
| Port registers near the mean clock arrival | sign-off limit (50 ps for `clk`) | within 42.4 ps at every corner, pass (the plan's own 30 ps fails, next row) | `clocks` |
| Clock-pin slew at TT | 60 ps | **fails**: 141.2 ps, 41 of 10,421 pins | `clocks` ([pending](signoff/pending)) |
| Slew, capacitance, port buffers | Liberty and SDC | **fails**: slew up to 1,548 ps on the `scan_en` tree, 27 ports without a buffer | `electrical` ([pending](signoff/pending)) |
| SRAM clock lead | 80 to 110 ps at SS, at least 50 ps at FF | **fails at SS**: 49.5 to 128.2 ps; 51.4 to 90.9 ps at FF | `make clock-report`, SS and FF, extracted ([pending](signoff/pending)) |
| Insertion delay and skew at the registers | reported; `axi_clk` mean within 10 ps of `clk`; port registers within 30 ps of the mean | `clk` 697.0 ps mean, 84.5 ps skew at SS; 399.5 ps, 62.4 ps at FF. **Fails**: `axi_clk` 22.9 ps (SS) and 58.3 ps (FF) ahead of `clk`; P1 registers up to +42.4 ps at SS | `make clock-report` ([pending](signoff/pending)) |
| Static IR drop, 4 mW per SRAM | 2% per rail | **fails**: VDD 2.20%, VSS 6.82% | `ir` ([pending](signoff/pending)) |
| Power of one copy | reported | 132.7 mW on the workload at TT (SRAMs 4 mW each, as configured) | `power` |
| DRC, LVS | kit deck, no class beyond a stock block's | pass; the DRC deck ran on a sample of 130 of the die's 648 windows, as `signoff` draws them | `drc`, `lvs` |
| Signal layers | M1 to M7 | M2 to M7; 0 overflow at the global route, 0 violations after detailed route | flow at 12f68df ([record](runs/first-full-pass.rst)) |
| Outline | 2:1 at 52% starting utilization | 359.64 x 179.82 um die (64,670 um2), 357.48 x 177.66 um core, 52.0%, fixed at RTL freeze | clean clone, commit d469dcf ([record](runs/rtl-freeze.rst)) |
| Pin sides and order, macros, chains | plan | pass on the final database | `make check-final` |
| Scan shift through every chain | every chain | 16 chains, 10,421 flops, pass on the final netlist | `scripts/scan_shift.sh` |
| SLVT share | at most 25% of cells | 0.5% | `make cells-final` |
| Cells | about 50,000 (ceiling 100,000) | 57,010 synthesized, 61,057 in the final database | `size`, `make cells-final` |

## Status

RTL freeze: commit c08c66c, with the outline above ([record](runs/rtl-freeze.rst)).

Closed: the specification, the review table, the RTL at 16 slices with per-slice copies of the rule index, the self-checking bench with its reference model, mutants and coverage (in CI), the four-state reset simulation, the constraints of both modes, the floorplan, pins and scan chains, routing to GDS with no violation, DRC and LVS, and the project's own sign-off scripts: the scan shift simulation, the clock report, the bus plan, the SLVT share and the hand-off views.

The slice count is 16, not the 20 first planned, because trial synthesis put 16 slices nearest the 50,000-cell estimate ([record](runs/trial-synthesis.rst)). The key is therefore 96 bits and the design has 16 SRAMs.

Open, each with its figure in [`signoff/pending`](signoff/pending), from the first pass:

- hold at every corner: the tree is balanced at SS only, and this pass routes without hold repair ([record](runs/clock-tree.rst), with trial runs for the next tree),
- slew on the `scan_en` tree, whose root drives 19 region buffers across the die, and on data nets that the route stage did not repair,
- buffers at the scan ports: the chains are stitched after the flow buffers its ports, so `scan_in` meets the first flop of a chain directly,
- clock-pin slew at TT on 41 pins,
- static IR drop on both rails, worst along one VSS rail beside the top SRAM row,
- the clock report's targets: the `axi_clk` mean against `clk`, port registers within 30 ps, and the SRAM lead at SS,
- `runs/signoff.csv`, which the `record` check reads; it is written once the run no longer fails.

In the second pass (not yet measured by `signoff run`; each record names its runs):

- [IR drop](runs/closure-ir.rst): vias on the rail below each SRAM row, which lay in the SRAM grid's halo, and M3 strap pairs at the row ends beside the SRAMs.
- [Clock tree](runs/closure-tree.rst): LVT buffers and clock gates, clock gates moved beside their registers, and every leaf of both clocks balanced to one target at SS and FF on the global route. On the flow's tree stage (34ba939): `clk` 510.2 ps and `axi_clk` 520.0 ps at SS, 294.3 and 288.2 ps at FF, against about 790 ps on the first pass. The SRAM lead, 77.1 to 98.9 ps at SS and 48.8 to 84.8 ps at FF, still falls a little short of 80 and 50 ps.
- [Hold](runs/closure-hold.rst): setup, design-rule and hold repair on the global route in a session of its own, with delay buffers at endpoints that the resizer leaves. On the flow's route stage (f934f2f): no hold miss at SS or FF and +10.0 ps of setup at SS on the fresh global route, with no overflow.
- [Electrical](runs/closure-electrical.rst): the `scan_en` tree by levels, built in 2 s instead of about 16 minutes, and a buffer at every scan port.
- CI: 29 minutes at f934f2f (5 passed), against 58 at 4afdb48; the global placement step took 1,460 s, of which the `scan_en` tree about 2 s.

## Building

The project needs the tools of this machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout and the sign-off command `signoff`, which is the project's sign-off and the only source of SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage, the four-state reset simulation, the flow through global placement, `signoff --early` on the placed database, and the floorplan check. It ends with a passed and failed count. |
| `make signoff` | The flow to GDS, `signoff run signoff/tcam_stage.toml` in full, then the project's own checks: scan shift through every chain, the four-state reset simulation, the floorplan check on the final database, the SLVT share, the clock report at SS and FF, and the bus plan. It takes hours and fails unless every part passes. |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | The flow by stage in `build/flow`. A stage runs again when the content of its inputs changes. |
| `make handoff` | GDS, LEF abstract, netlist, SPEF and Liberty of each corner, and the constraints, in `build/handoff`. |
| `make ir-map` | Maps of the static drop of VDD and VSS from the voltages of the last `signoff run` (`scripts/ir_map.py`), in `build/signoff`. |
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
