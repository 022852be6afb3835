# tcam_stage

`tcam_stage` is the ternary match stage of a 3.2 Tb/s switch pipeline, built flat in ASAP7 at 1.0 GHz. Each cycle it samples a 512-bit header vector with a valid and a 4-bit tenant, builds a 96-bit key from 12 header bytes through a byte crossbar, reads one 256-bit word from each of 16 `fakeram7_64x256` SRAMs, and ANDs the words into a match vector with one bit per rule. The vector is masked by the tenant's rule window and the rule-valid vector, and a priority encoder returns hit and the lowest matching rule index seven cycles after the header, on the east edge beside the same header. A host rewrites rules over AXI4-Lite in the cycles that carry no header, and reads two counters of the results and the hits. The switch has 48 copies.

![Final routed database of release 1.4: cells in blue, the sixteen SRAMs in grey, M7 straps and wires in orange](runs/release-1.4-layout.png)

**Release 1.4 is signed off.** It mends two faults of release 1.3's AXI4-Lite port and is built by a new run of the whole flow from the RTL (section Release 1.4 below). `SIGNOFF_ARGS=--record make signoff` on its third build, with the flow at 1fdb797, gave SIGNOFF PASS with 28 checks passed, all 12 steps of the project's sign-off script passed, and `signoff run signoff/tcam_stage.toml --release` on the same layout gave SIGNOFF PASS with 29. Nothing is pending.

Release 1.3 (commit e6c0c74), release 1.2 (commit 886a86f) and release 1.1 (commit 2af12df) were signed off before it. The earlier passes are recorded in [runs/first-full-pass.rst](runs/first-full-pass.rst) and the closure records.

## Targets and results

The figures come from `SIGNOFF_ARGS=--record make signoff` on release 1.4's final database (flow at 1fdb797, the third build), unless a row says otherwise. The SRAM has a typical timing view only, with no derate on its setup and hold checks, so every figure through an SRAM pin is an estimate ("Plan of tcam_stage", section Timing budget).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1.0 lookup/ns | 1.0 lookup/ns | bench workload, `goals` |
| Header-to-result latency | at most 7 cycles | 7 cycles in every run | bench, `goals` |
| Rule write | at most 160 free cycles | 132 in the workload, at most 138 in any run | `goals` |
| No lookup sees a partly written rule | none | none | bench, and `gatesim` on the synthesized and final netlists |
| Coverage of lines and branches | 90% | 100% and 100% | `coverage` |
| Mutants caught (all, control) | 85%, 70% | 96.7% and 90% | `mutants` |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack >= 0 | +11.7 ps, from `u_axi_regs.command_request` to `u_rule_engine.rule_valid[63]`; +210.1 ps at TT, +284.4 ps at FF; +765.1 ps or more in shift mode, on the path from `axi_rst_n` to `s_axi_bvalid`; through SRAM pins +25.8 ps, at the write-data pins of column 0 (an estimate, bus plan) | `slack` |
| Hold at every corner, 10 ps uncertainty | slack >= 0 | +4.8 ps at FF, +16.4 ps at TT, +23.8 ps at SS, in both modes | `slack` |
| Port registers near the mean clock arrival | sign-off limit (50 ps for `clk`, 100 ps for `axi_clk`) | within 26.1 ps | `clocks` (`port_skew`) |
| Clock-pin slew at TT | 60 ps | 34.4 ps, 0 of 10,526 pins over | `clocks` |
| Slew and capacitance | Liberty and SDC | pass at every corner and mode | `electrical` |
| A buffer at every port | every port | pass | `electrical` |
| Mean clock insertion delay | reported | `clk` 476.1 ps at SS, 351.9 ps at TT, 284.8 ps at FF; `axi_clk` 470.0, 352.6 and 287.1 ps | `clocks` figures |
| Static IR drop, 4 mW per SRAM | 2% per rail | VDD 1.25%, VSS 1.05% | `ir` |
| Power of one copy | reported | 132.3 mW on the workload at TT (SRAMs 4 mW each, as configured), about 6.3 W for 48 copies | `power` |
| DRC, LVS | kit deck, no class beyond a stock block's | pass | `drc`, `lvs` |
| Routing | no open, short or rule violation | pass: 0 router violations | `routing` |
| Signal layers | M1 to M7 | M2 to M7 | flow, `routing` |
| Outline | 2:1 at 52% starting utilization, die at most 64,671 um2 | 359.64 x 179.82 um die (64,670 um2), 357.48 x 177.66 um core, fixed at RTL freeze | `goals` ([record](runs/rtl-freeze.rst)) |
| Cells | about 50,000 (ceiling 100,000) | 56,226 synthesized, 61,667 in the final database, 1,422 of them hold cells | `size`, `make cells-final`, `make clock-report` (hold cells) |
| Insertion delay and skew at the registers | `axi_clk` mean within 10 ps of `clk`; port registers within 30 ps of the mean | `axi_clk` -6.1 ps (SS) and +2.3 ps (FF) from `clk`; port registers -21.1 to +25.5 ps at SS and -8.8 to +26.1 ps at FF, the latest `u_axi_regs.command_request` | `make clock-report` |
| SRAM clock lead | 80 to 110 ps at SS, at least 50 ps at FF | 86.8 to 109.6 ps at SS, 66.6 to 103.5 ps at FF | `make clock-report` |
| Pin sides and order, macros, chains | plan | pass on the final database | `make check-final` |
| Scan shift through every chain | every chain | 16 chains, 10,526 flops, 918 shift cycles, pass on the final netlist | `scripts/scan_shift.sh` |
| Four-state reset simulation | no X after reset | pass | `tb/run_reset_x.sh` |
| SLVT share | at most 25% of cells | 0.7% of 61,667 cells, pass | `make cells-final` |
| `scan_en` timing | reported | latest arrival 486.3 ps at SS, earliest 146.0 ps at FF; a change must reach the port at least 286.9 ps before the next clock edge and at least 308.2 ps after the one before it (integration notes, section Scan) | `make scan-enable-report` |

## Status

RTL freeze: commit c08c66c, with the outline above ([record](runs/rtl-freeze.rst)).

Closed: the specification, the review table, the RTL at 16 slices with per-slice copies of the rule index, the self-checking bench with its reference model, mutants and coverage (in CI), the four-state reset simulation, the constraints of both modes, the floorplan, pins and scan chains, routing to GDS, DRC and LVS, and the project's own sign-off scripts: the scan shift simulation, the clock report, the `scan_en` timing report, the bus plan, the SLVT share and the hand-off views.

The slice count is 16, not the 20 first planned, because trial synthesis put 16 slices nearest the 50,000-cell estimate ([record](runs/trial-synthesis.rst)). The key is therefore 96 bits and the design has 16 SRAMs.

Closure by class, second to fourth passes (each record gives the diagnosis, the fix, the trials and the figures before and after):

- [IR drop](runs/closure-ir.rst): the rail below each SRAM row lay in the SRAM grid's halo and had no via stack along the SRAMs, and row ends beside the SRAMs lay up to 10 um from a strap. Closed: VDD 2.20% to 1.24%, VSS 6.82% to 1.05% (third pass, and the same in the fourth).
- [Electrical](runs/closure-electrical.rst): the `scan_en` tree by levels, a buffer at every scan port, design-rule repair on the global route with nets of more than 64 loads split, and slew repair on the extracted routes in the ECO stage. Closed: no slew or capacitance miss at any corner (third and fourth passes).
- [Clock tree](runs/closure-tree.rst): LVT buffers and gates beside their registers, every leaf of both clocks balanced at SS and FF, SRAM branches repeated, leaf buffers moved to their registers. The second ECO round moves the four leaf buffers that a dummy load had kept at the tree builder's points, and sets the SRAM lead and the late port registers by the threshold flavour of their clock cells. Closed in the fourth pass: clock-pin slew at TT 59.1 ps (60), SRAM lead 85.5 to 104.3 ps at SS, port registers within 26.2 ps, `axi_clk` within 5.0 ps of `clk`. Release 1.4 needed the other direction too, and a buffer midway on one long branch wire ([record](runs/release-1.4.rst)).
- [Hold](runs/closure-hold.rst): setup, design-rule and hold repair on the global route, then the ECO stage on the extracted routes. In the third pass the first ECO round's slew repair sped up two `axi_clk` to `clk` paths, and 2 endpoints at FF missed by up to 9.9 ps. The second ECO round judges hold on the first round's extracted routes and puts delay cells at those endpoints' own pins. Closed in the fourth pass: +3.0 ps at FF; setup at SS is +10.3 ps.
- Routing: the second pass's M2 spacing at an SRAM pin did not recur; the third and later passes routed with 0 violations, and the ECO rounds' routes too.
- `runs/signoff.csv`, which the `record` check reads, holds release 1.4's rows (`tcam_stage`), written by the signed-off `--record` run of the third build (flow at 1fdb797), and release 1.3's rows (`tcam_stage_counters`), written by the counters ECO's `--record` run at 1f49449. Release 1.2's rows are the file at a7a30b0, and release 1.1's the file at 2af12df.
- Nothing is pending: `signoff/pending` was removed when release 1.4's third build met both of its rows.
- CI: 6 passed at 1305788 in a clean clone with an empty HOME (about 15 minutes), after the sign-off runs of release 1.4.

Known weaknesses of the flow, not yet mended:

- In `flow/clock_fixes.tcl`, `swap_faster` could call `swap_master`, the `set changes {}` before the clock loop of `balance_clock_roots` is dead, `root_gap` is measured again at the top of each step, and the closing print measures each clock's mean twice per corner. The file is an input of the tree stage's digest.
- The ECO rounds' `lower_sram_leads` and `slow_down_port_registers` in `flow/eco.tcl` mirror `raise_sram_leads` and `speed_up_port_registers` of `flow/clock_fixes.tcl` in the other direction, where one procedure with a direction could serve both. The `arrival` query of `flow/timing.tcl` asks for the worst slack at every call, and a measure of a clock's mean reads every register, so the port-register step took about 15 minutes of round 1.
- The DRT-1231 handler of `flow/eco.tcl` looks for pin names in the router's returned error, which names none.
- In round 2 of release 1.4's second build, the hold step of `flow/eco.tcl`, with no hold miss to mend, left the two nets of round 1's new clock buffer without wires. Which command took them was not isolated. A round now routes whenever a net lacks wires, but the third build's round 2 found its design routed, so that path has not run in a build.
- The clock-pin step of the ECO rounds places its buffer midway on the wire without reading the port-register window. Only the port-register step of the next round measures the register, and it can't speed up the buffer, which is SLVT already. In the third build `u_axi_regs.command_request` lies 25.5 ps after the `axi_clk` mean at SS and 26.1 ps at FF, against 30, and it launches the worst setup path at SS (+11.7 ps).
- The ECO sessions' hold query, `hold_ends` in `flow/timing.tcl`, did not list a D pin whose path was bounded by `set_min_delay`, where a query to that pin gave -40.6 ps (seen while testing the counters ECO's fix stage). The project's constraints have no such bound.
- Some SRAM branches hold only RVT cells, so the ECO rounds have no slower flavour left for them. In the signed-off third build the longest lead at SS is 109.6 ps, 0.4 ps inside the limit.

## Release

### Release 1.4

Release 1.4 mends two faults of release 1.3's AXI4-Lite port and gives the time that `scan_en` needs. `s_axi_bvalid` and `s_axi_rvalid` now fall as soon as `axi_rst_n` is low, as AMBA AXI4 section A3.1.2 asks, and a counter write with a `WSTRB` bit at 1 that is handshaked while the core is in reset responds SLVERR and has no effect ("Interface of tcam_stage", sections Ports, Statistics counters and Host reset; design review, rows H1 and H2). No port changes. The integration notes' Scan section gives the `scan_en` figures.

The layout is a new run of the whole flow from `rtl/`, which now holds the counters of release 1.3 as well. The bench in `tb/` is locked at release 1.2, and `make bench-sources` applies the patches of `tb/patches/` to a copy: the counters' bench changes and the tests of the two mends, which fail on the RTL before the mend ([record](runs/release-1.4.rst)).

Three builds were made ([record](runs/release-1.4.rst)):

- **First build** (flow at 4c9fbd4): synthesis to GDS in 2 h 15 min on 8 threads and a clean detailed route, then SIGNOFF FAIL with 27 checks passed. `clocks` failed on the clock pin of `u_axi_regs.command_request`, 85.5 ps of slew at TT against 60: the tree builder had hung the register on a branch net 102 um from the branch's buffer. The project's clock report at SS failed on 39 P1 registers up to 32.6 ps before the `clk` mean and on SRAM leads of up to 119.6 ps, since the ECO rounds' clock fixes only sped up late registers and short SRAM branches.
- **Second build** (`make final` from the route stage, flow at 8b4e7a6): the ECO rounds now also slow long SRAM branches and early port registers by threshold flavour, and buffer a register clock pin over 60 ps of slew at SS. Round 1 routed clean, but its buffer at the pin put `command_request`, an AXI port register, 38.3 ps after the `axi_clk` mean at SS, and round 2 stopped on its own routed-design check.
- **Third build** (`make final` from the route stage, flow at 1fdb797): the buffer goes midway on the wire to the register, a `BUFx6f_ASAP7_75t_SL`, and a round routes whenever a net lacks wires. `SIGNOFF_ARGS=--record make signoff` gave SIGNOFF PASS once `signoff/pending`, whose two rows were met, was removed, and all 12 steps of the project's script passed.

`make handoff` and `make liberty-compare` ran on the signed-off layout, and the integration notes give its views and figures. `signoff run signoff/tcam_stage.toml --release` on the same layout, with its own output folder, gave SIGNOFF PASS with 29 checks passed, `record` among them (20 of 20 figures matched `runs/signoff.csv`).

| Figure | 1.3 (ECO, 1f49449) | 1.4 (third build, 1fdb797) |
|---|---|---|
| Cells in the final database | 63,729 | 61,667 |
| Hold cells | 1,726 | 1,422 |
| Cell area | 8,978.0 um2 | 8,869 um2 |
| Power at TT, bench workload | 132.6 mW | 132.3 mW |
| Setup at SS / TT / FF | +13.1 / +189.0 / +266.3 ps | +11.7 / +210.1 / +284.4 ps |
| Hold at SS / TT / FF | +21.0 / +13.2 / +5.4 ps | +23.8 / +16.4 / +4.8 ps |
| `axi_clk` minus `clk`, SS / FF (limit 10) | -2.5 / -7.9 ps | -6.1 / +2.3 ps |
| Port registers, SS / FF (limit 30) | -23.6 to +22.6 / -17.7 to +16.7 ps | -21.1 to +25.5 / -8.8 to +26.1 ps |
| SRAM lead, SS / FF | 85.5 to 109.2 / 65.7 to 102.5 ps | 86.8 to 109.6 / 66.6 to 103.5 ps |
| Clock-pin slew at TT (limit 60) | 46.8 ps | 34.4 ps |
| Scan flops, shift cycles | 10,526, 945 | 10,526, 918 |
| SLVT share | 0.7% | 0.7% |

### Release 1.3

Release 1.3 is commit e6c0c74 and is signed off. It added `LOOKUP_COUNT` and `HIT_COUNT` to release 1.2's final database as an ECO with its own sign-off configuration, `signoff/tcam_stage_counters.toml`. `SIGNOFF_ARGS=--record make counters-signoff` on the ECO's final database gave SIGNOFF PASS (29 passed) with all 9 steps of its script passing, `signoff run signoff/tcam_stage_counters.toml --release` gave SIGNOFF PASS (30 passed), and a fresh clone's `make signoff` rebuilt both releases and signed both off ([record](runs/counters-eco.rst)).

Its sign-off gave +13.1 ps of setup at SS and +5.4 ps of hold at FF, the latter on station data paths from P6 to P7. In its bus plan every station of SRAM pins had +20.3 ps of setup at SS or more, the write-data pins of columns 0 and 1 at +20.3 and +20.9 ps. Those figures, and every other figure through an SRAM pin, are estimates, since the SRAM's only timing view is the typical one.

Release 1.4's layout needs none of the ECO's stages. Its scripts, patches and sign-off configuration stay in `eco/`, `scripts/signoff_counters.sh`, `scripts/eco_design.py` and `signoff/tcam_stage_counters.toml`, outside the build and CI, and run at commit a7a30b0 (`make counters-signoff`, `make counters-fix-guards` and the other `counters-*` targets there). At that commit `eco/counters/tb.patch` is the file that is now `tb/patches/counters.patch`. Known weaknesses of those scripts, not mended since they no longer build the design:

- `eco_port_net` in `eco/functional.tcl` takes only a `BUF` cell for a port's buffer, which put a new NAND2 on two port nets until the fix stage moved it.
- The repair stage's hold margin of 5 ps put hold cells at 105 input pins, 68 of them `hdr_in_data` pins whose paths into P1 had passed release 1.2's sign-off without them; their Liberty arcs moved by about 100 ps.
- The fix stage's slew procedure repeats the driver search of the repair stage's `eco_slew_drivers`; `eco/fix_guards.tcl` finds a buffer with its own pattern where `eco_is_buffer` exists; `eco_route` repeats the route block of `flow/eco.tcl`; `eco_leaf_buffer` is close to the scan-enable buffer procedure of `flow/scan_enable_tree.tcl`; `eco_repair_hold` takes an argument that no caller passes; the route stage names one SE pin by hand, leaves its dont-touch marks in its database and judges setup on placement estimates; and `eco/repair.tcl` names the database that it writes wrongly in a comment.
- The hold of `s_axi_wdata[26]` into `u_axi_regs.counter_write_data[26]` at FF differed between sessions (-2.5, +0.7 and +7.0 ps), since they take the input's arrival from different reference registers.

### Release 1.2

**1.2 is signed off.** Release 1.2 is commit 886a86f, the one that brings these documents up to date after the release run; it changes no flow file after b0c6083, so its stage digests are those of the signed-off build. It recovers the area of the hold cells while keeping every target and every locked limit. The flow frees the kit's `HB4xp67` delay cell for hold repair only, clocks P1 12 ps early and P7 15 ps late inside the port-register window, repairs hold at the route stage to a margin of 6 ps derived from the extraction's measured move, and sets the clock leaves, the SRAM lead and the port registers in the tree stage ([record](runs/area-recovery.rst)). The two ECO rounds run one script, `flow/eco.tcl`, and mend what is left on the extracted routes. They also balance the two clock roots again, since the extraction moves the `axi_clk` tree about 20 ps more than that of `clk` ([record](runs/release-1.2.rst)).

A fresh clone of 7c94d5c built synthesis to placement with `make place`. Fast-forwarded to b0c6083 (after a stopped trial at b4819ab), which has the same placement digest, it built the tree, route, ECO and final stages afresh with `make signoff`, which gave **SIGNOFF PASS** (28 passed, `record` compared with the candidate's file) and then ran the own checks (scan shift through all 16 chains, the four-state reset simulation, the floorplan check, the SLVT share, the clock report at SS and FF and the bus plan). `signoff run signoff/tcam_stage.toml --record` on the same database wrote `runs/signoff.csv` (SIGNOFF PASS, 28 passed with `lock`, `record` written). The hold cells are 1,485 against the target of 1,500: 1,319 at the route stage, 163 in ECO round 1 and 3 in round 2. The split was counted from the `HB4xp67` cells in each stage's database. Round 2's resizer log reports 1 hold buffer, but its database has 3 new ones (`hold14736`, `hold14737`, `hold14739`, after `u_axi_regs.staging[5].value[1]`, `stations[2]...data[19]` and `stations[4]...data[3]`), which were the 2 cells that earlier documents left untraced.

| Figure | 1.1 (e827822) | 1.2 candidate (ef50d84) | 1.2 (b0c6083) |
|---|---|---|---|
| Cells in the final database | 66,505 | 62,847 | 62,778 |
| Hold cells | 5,229 | 1,554 | 1,485 |
| Cell area | 9,081.6 um2 | 8,864.2 um2 | 8,857.2 um2 |
| Power at TT, bench workload | 133.2 mW | 132.4 mW | 132.4 mW |
| Setup at SS / TT / FF | +10.3 / +251.5 / +306.6 ps | +17.7 / +223.0 / +296.3 ps | +9.9 / +223.0 / +296.8 ps |
| Hold at SS / TT / FF | +15.0 / +8.0 / +3.0 ps | +17.9 / +11.6 / +2.0 ps | +18.5 / +11.8 / +2.4 ps |
| `clk` mean insertion, SS / FF | 489.5 / 288.0 ps | 494.3 / 291.4 ps | 494.2 / 291.3 ps |
| `axi_clk` minus `clk`, SS / FF (limit 10) | +5.0 / -0.5 ps | -19.2 / -13.3 ps, fail | +2.7 / -6.2 ps |
| Port registers P1, SS / FF | -17.2 to +18.9 / -9.5 to +26.2 ps | -24.0 to +4.2 / -13.1 to +13.5 ps | -24.0 to +4.2 / -13.0 to +13.5 ps |
| Port registers P7, SS / FF | -21.2 to +4.7 / -14.4 to +4.9 ps | -18.1 to +22.3 / -17.4 to +16.2 ps | -18.1 to +22.7 / -17.4 to +16.4 ps |
| Port registers AXI, SS / FF | within 17.1 ps (sign-off `clocks`) | -14.9 to +8.1 / -9.8 to +7.2 ps | -14.9 to +8.1 / -9.8 to +7.0 ps |
| SRAM lead, SS / FF | 85.5 to 104.3 / 68.7 to 98.0 ps | 85.1 to 108.8 / 65.5 to 102.3 ps | 85.0 to 108.7 / 65.5 to 102.3 ps |
| Clock-pin slew at TT (limit 60) | 59.1 ps | 46.8 ps | 46.8 ps |
| SLVT share | 0.6% | 0.7% | 0.7% |

The 1.2 column comes from `make signoff` in the fresh clone (sign-off run, `make clock-report` at SS and FF, `make cells-final`). `signoff run --release` on the same database gave SIGNOFF PASS (29 passed). `make handoff` wrote the views and its 72 resolved port slacks agreed with the project SDC within 0.001 ps, and `make liberty-compare` put the model's setup, hold and latest clock-to-output within 5.2 ps of the flat layout; the integration notes and `doc/bus_plan.rst` give the 1.2 figures.

### Release 1.1

Release 1.1 is commit 2af12df, the one that brings these documents up to date after the runs at e827822; it changes no flow file, so its stage digests are those of that run. It holds the RTL frozen at c08c66c, the bench, the constraints of both modes, the flow that builds the fourth pass's final database (the second pass's placement, reused by its content digest, at ef471ac; the clock tree at c6d14f1; the route stage at 9a0fb1b; the first ECO round at 7c6e231; the second ECO round at 703d059), the sign-off configuration and record (`runs/signoff.csv`), and the documents: the plan, the interface, the design review, the integration notes and the bus plan. The views of the hand-off (GDS, LEF, netlist, SPEF and Liberty per corner) are built by `make signoff` and then `make handoff` from these files and are not committed.

**1.1 is signed off.** On its database `make signoff` gave SIGNOFF PASS with every own check passing, and `signoff run signoff/tcam_stage.toml --release` gave SIGNOFF PASS (28 passed) at e827822.

Release 1.0, commit dcddff8, was the third pass's database and was not signed off: it missed hold at FF on 2 endpoints (worst -9.9 ps) and clock-pin slew at TT on 19 pins (worst 98.3 ps), and the own clock report missed the SRAM lead at SS and the port-register window at FF. The second ECO round closed all four (runs/closure-hold.rst, runs/closure-tree.rst).

Not done for 1.1 in this repository's runs: a `make signoff` from a fresh clone that builds every stage. The fourth pass ran in the third pass's clone, which took the second pass's placement by its content digest and built every later stage itself.

## Building

The project needs the tools of this machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout and the sign-off command `signoff`, which is the project's sign-off and the only source of SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench sources, then lock, design, bench, mutants and coverage, the four-state reset simulation, the flow through global placement, `signoff --early` on the placed database, and the floorplan check. It ends with a passed and failed count. |
| `make signoff` | The flow to GDS, `signoff run signoff/tcam_stage.toml` in full, then the project's own checks: scan shift through every chain, the four-state reset simulation, the floorplan check on the final database, the SLVT share, the clock report at SS and FF, the `scan_en` timing report at SS and FF, and the bus plan. It takes hours and fails unless every part passes. `SIGNOFF_ARGS=--record` passes `--record` to the sign-off run. |
| `make bench-sources` | The bench of the current RTL in `build/bench`: the locked bench of `tb/` with the patches of `tb/patches/` applied in order. `design.json` points the sign-off bench there. |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `eco2`, `final` | The flow by stage in `build/flow`. A stage runs again when the content of its inputs changes. `cts` builds and balances the tree and sets the SRAM lead and the port registers' clock on a global route. `route` repairs design rules, setup and hold on the global route, with `HB4xp67` delay cells for hold, and routes. `eco` and `eco2` are two rounds of `flow/eco.tcl`: each extracts the database in a session of its own (`flow/eco_extract.tcl`), mends slew, the clock and hold on those parasitics, routes again only the nets of changed cells, and extracts the result. |
| `make hold-shift` | After `make eco`: how far the detailed route and extraction moved hold slack, the SRAM lead and the port registers from the route stage's estimate (`scripts/hold_shift.tcl`), the figures behind the route stage's hold margin. |
| `make handoff` | GDS, LEF abstract, netlist, SPEF and Liberty of each corner, and stand-alone constraints for each mode and corner with the port delays resolved for the layout, in `build/handoff`. It checks that each resolved SDC gives the port slacks of the project SDC within 0.1 ps (`scripts/handoff_sdc.tcl`, `scripts/handoff_sdc_compare.tcl`). |
| `make liberty-compare` | After `make handoff`: ten input and eight output arcs of the SS Liberty model against the flat layout (`scripts/liberty_compare.tcl`). |
| `make ir-map` | Maps of the static drop of VDD and VSS from the voltages of the last `signoff run` (`scripts/ir_map.py`), in `build/signoff`. |
| `make scan-enable-report` | The latest arrival of `scan_en` at the scan flops and clock gates (CORNER=slow) or the earliest (CORNER=fast), and the time that a tester must leave between a change of `scan_en` and the clock edges (`scripts/scan_enable_report.tcl`). |
| `make report-STAGE` | Timing by path group at both corners and the cell counts of one database, for example `make report-3_place`. |
| `make trial-synth` | Synthesis at 16, 20 and 24 slices, with cell counts. |
| `bash tb/run_reset_x.sh` | Four-state reset simulation in Icarus. |
| `bash scripts/scan_shift.sh NETLIST.v` | Scan shift simulation through every chain of a netlist. |

`build/` may be a link to a cache folder outside the checkout, made by hand and never committed; a clean checkout creates it as a plain folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tcam_pkg.sv` holds the slice count |
| `model/` | Simulation model of `fakeram7_64x256` |
| `tb/` | Reference model, self-checking bench, four-state reset simulation, all locked at release 1.2; `tb/patches/` holds the bench changes of later releases |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS settings by stage and the hook scripts; `flow/floorplan/` holds outline, macros, pins, taps and power grid |
| `scripts/` | Scan swap and stitch, floorplan check, cell counts, layout picture, CI steps |
| `eco/` | The counters ECO of release 1.3: its patches (`eco/counters/`), the register comparison and the stage scripts, outside the build (section Release 1.3) |
| `signoff/` | Sign-off configurations of release 1.2 and of the counters ECO, and the locked limits |
| `doc/` | Plan, interface, design review and integration notes |
| `runs/` | Run records and the table of runs |
