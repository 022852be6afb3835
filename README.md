# tcam_stage

`tcam_stage` is the ternary match stage of a 3.2 Tb/s switch pipeline, built flat in ASAP7 at 1.0 GHz. Each cycle it samples a 512-bit header vector with a valid and a 4-bit tenant, builds a 96-bit key from 12 header bytes through a byte crossbar, reads one 256-bit word from each of 16 `fakeram7_64x256` SRAMs, and ANDs the words into a match vector with one bit per rule. The vector is masked by the tenant's rule window and the rule-valid vector, and a priority encoder returns hit and the lowest matching rule index seven cycles after the header, on the east edge beside the same header. A host rewrites rules over AXI4-Lite in the cycles that carry no header. The switch has 48 copies.

![Final routed database of the second pass (clean clone, flow at commit f934f2f): cells in blue, the sixteen SRAMs in three macro columns in grey, M7 straps and wires in orange](runs/final-layout.png)

The design is **not signed off**. The RTL is frozen. The second pass, which fixes each class of the first pass's misses at its cause, has run as a full `make signoff` in a clean clone: placement at ef471ac, clock tree at 34ba939 and route stage at f934f2f, with `signoff run` and the own checks at f934f2f. `signoff run` gave **SIGNOFF FAIL**: IR drop and the scan port buffers now pass, so their pending rows had to go, and one M2 spacing at an SRAM pin was new. With the rows brought up to date, what still fails is in [`signoff/pending`](signoff/pending): hold at FF on 19 endpoints (worst -9.7 ps), slew on one net, clock-pin slew at TT, that M2 spacing, and the own clock report's `axi_clk` mean and SRAM lead. The first pass is recorded in [runs/first-full-pass.rst](runs/first-full-pass.rst).

## Targets and results

Unless a row says otherwise, the figures come from `make signoff` in a clean clone at f934f2f (the second pass). The commits after f934f2f that change the flow (e3940f3, 464df4b and c6d14f1 for the tree, 8b6f1d6 for the route stage) are not in this run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1.0 lookup/ns | 1.0 lookup/ns | bench workload, and `goals` of `make signoff` |
| Header-to-result latency | at most 7 cycles | 7 cycles in every run | bench, `goals` |
| Rule write | at most 160 free cycles | 132 in the workload, at most 138 in any run | `goals` |
| No lookup sees a partly written rule | none | none | bench, and `gatesim` on the synthesized and final netlists |
| Coverage of lines and branches | 90% | 100% and 100% | `coverage` |
| Mutants caught (all, control) | 85%, 70% | 96.7% and 90% | `mutants` |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack >= 0 | +37.6 ps, routed and extracted; met at TT and FF and in shift mode | `slack` |
| Hold at every corner, 10 ps uncertainty | slack >= 0 | **fails at FF**: 19 of 25,284 endpoints, worst -9.7 ps, 70.9 ps in all; +22.7 ps at SS, +9.4 ps at TT | `slack` ([pending](signoff/pending), [record](runs/closure-hold.rst)) |
| Port registers near the mean clock arrival | sign-off limit (50 ps for `clk`) | within 20.8 ps at every corner | `clocks` |
| Clock-pin slew at TT | 60 ps | **fails**: 134.6 ps, 57 of 10,421 pins | `clocks` ([pending](signoff/pending)) |
| Slew and capacitance | Liberty and SDC | **slew fails**: 114 pins over 320 ps at SS, worst 425.9 ps, 98 of them on one net; capacitance passes | `electrical` ([pending](signoff/pending), [record](runs/closure-electrical.rst)) |
| A buffer at every port | every port | pass | `electrical` |
| Insertion delay and skew at the registers | reported; `axi_clk` mean within 10 ps of `clk`; port registers within 30 ps of the mean | `clk` 484.1 ps mean, 52.3 ps skew at SS; 278.2 ps, 37.0 ps at FF; port registers within -16.8 to +19.4 ps, pass. **Fails**: `axi_clk` 28.2 ps (SS) and 24.5 ps (FF) ahead of `clk` | `make clock-report` ([pending](signoff/pending), [record](runs/closure-tree.rst)) |
| SRAM clock lead | 80 to 110 ps at SS, at least 50 ps at FF | **fails**: 74.5 to 119.4 ps at SS, 42.6 to 95.0 ps at FF | `make clock-report` ([pending](signoff/pending)) |
| Static IR drop, 4 mW per SRAM | 2% per rail | VDD 1.24%, VSS 1.04%, pass | `ir` ([record](runs/closure-ir.rst)) |
| Power of one copy | reported | 131.4 mW on the workload at TT (SRAMs 4 mW each, as configured) | `power` |
| DRC, LVS | kit deck, no class beyond a stock block's | pass; the DRC deck ran on a sample of 130 of the die's 648 windows, as `signoff` draws them | `drc`, `lvs` |
| Routing | no open, short or rule violation | **fails**: one M2 spacing at an SRAM pin, left by the detailed router; no open or short | `routing` ([pending](signoff/pending)) |
| Signal layers | M1 to M7 | M2 to M7; 0 overflow at the global route | flow |
| Outline | 2:1 at 52% starting utilization, die at most 64,671 um2 | 359.64 x 179.82 um die (64,670 um2), 357.48 x 177.66 um core, fixed at RTL freeze | `goals` ([record](runs/rtl-freeze.rst)) |
| Pin sides and order, macros, chains | plan | pass on the final database | `make check-final` |
| Scan shift through every chain | every chain | 16 chains, 10,421 flops, pass on the final netlist | `scripts/scan_shift.sh` |
| SLVT share | at most 25% of cells | 0.5% of 65,967 cells, pass | `make cells-final` |
| Cells | about 50,000 (ceiling 100,000) | 57,010 synthesized, 65,967 placed in the final database | `size`, `routing` |

## Status

RTL freeze: commit c08c66c, with the outline above ([record](runs/rtl-freeze.rst)).

Closed: the specification, the review table, the RTL at 16 slices with per-slice copies of the rule index, the self-checking bench with its reference model, mutants and coverage (in CI), the four-state reset simulation, the constraints of both modes, the floorplan, pins and scan chains, routing to GDS, DRC and LVS, and the project's own sign-off scripts: the scan shift simulation, the clock report, the bus plan, the SLVT share and the hand-off views.

The slice count is 16, not the 20 first planned, because trial synthesis put 16 slices nearest the 50,000-cell estimate ([record](runs/trial-synthesis.rst)). The key is therefore 96 bits and the design has 16 SRAMs.

The second pass, by class (each record gives the diagnosis, the fix, the trials and the figures before and after):

- [IR drop](runs/closure-ir.rst): the rail below each SRAM row lay in the SRAM grid's halo and had no via stack along the SRAMs, and row ends beside the SRAMs lay up to 10 um from a strap. Closed: VDD 2.20% to 1.24%, VSS 6.82% to 1.04%.
- [Electrical](runs/closure-electrical.rst): the `scan_en` tree by levels, built in 2 s instead of about 16 minutes, a buffer at every scan port, and design-rule repair on the global route. Port buffers closed; the `scan_en` slew is gone. Open: one data net of 98 loads at 425.9 ps after the detailed route.
- [Clock tree](runs/closure-tree.rst): LVT buffers and gates, gates beside their registers, every leaf of both clocks balanced to one target at SS and FF on the global route. Insertion at SS fell from 697.0 to 484.1 ps and skew from 84.5 to 52.3 ps, and port registers are within 20 ps. Open: on the extracted routes `axi_clk` came out 28.2 ps (SS) and 24.5 ps (FF) ahead of `clk`, where the global route had it 9.8 ps behind at SS; the SRAM lead; and clock-pin slew at TT, traced to leaf buffers that the tree builder left up to about 110 um from their registers. Later commits (e3940f3, 464df4b, not in this run) repeat the SRAM branches, use the tree's own cell as delay buffer and set the lead in two steps; on trials they met the lead at both corners and held `axi_clk` within 2.3 ps on the global route.
- Third pass (started): a clean clone at c6d14f1 took the second pass's placement and built the later tree. On its global route every clock target of the plan is met (`axi_clk` 2.4 ps late at SS and 0.6 ps at FF, SRAM lead 92.3 to 108.6 ps at SS and 70.4 to 99.2 ps at FF); the extracted figures need its route and sign-off.
- [Hold](runs/closure-hold.rst): setup, design-rule and hold repair on the global route in a session of its own. Hold went from 1,203 endpoints at FF (worst -147.6 ps) to 19 (worst -9.7 ps), and SS meets it.
- Routing: one M2 spacing at an SRAM pin that the detailed router could not clear. It is open.
- `runs/signoff.csv`, which the `record` check reads, is written once the run no longer fails.
- CI: 29 minutes at f934f2f (5 passed), against 58 at 4afdb48; the global placement step took 1,460 s, of which the `scan_en` tree about 2 s.

## Building

The project needs the tools of this machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout and the sign-off command `signoff`, which is the project's sign-off and the only source of SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage, the four-state reset simulation, the flow through global placement, `signoff --early` on the placed database, and the floorplan check. It ends with a passed and failed count. |
| `make signoff` | The flow to GDS, `signoff run signoff/tcam_stage.toml` in full, then the project's own checks: scan shift through every chain, the four-state reset simulation, the floorplan check on the final database, the SLVT share, the clock report at SS and FF, and the bus plan. It takes hours and fails unless every part passes. |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | The flow by stage in `build/flow`. A stage runs again when the content of its inputs changes. `eco` extracts the routed database in a session of its own (`flow/eco_extract.tcl`), mends hold and slew on those parasitics, routes the touched nets again (`flow/eco.tcl`), and extracts the result. |
| `make handoff` | GDS, LEF abstract, netlist, SPEF and Liberty of each corner, and the constraints, in `build/handoff`. |
| `make liberty-compare` | After `make handoff`: ten input and eight output arcs of the SS Liberty model against the flat layout (`scripts/liberty_compare.tcl`). |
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
