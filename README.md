# tcam_stage

`tcam_stage` is the ternary match stage of a 3.2 Tb/s switch pipeline, built flat in ASAP7 at 1.0 GHz. Each cycle it samples a 512-bit header vector with a valid and a 4-bit tenant, builds a 96-bit key from 12 header bytes through a byte crossbar, reads one 256-bit word from each of 16 `fakeram7_64x256` SRAMs, and ANDs the words into a match vector with one bit per rule. The vector is masked by the tenant's rule window and the rule-valid vector, and a priority encoder returns hit and the lowest matching rule index seven cycles after the header, on the east edge beside the same header. A host rewrites rules over AXI4-Lite in the cycles that carry no header, and from release 1.3 reads two counters of the results and the hits. The switch has 48 copies.

![Final routed database of release 1.3 (the counters ECO on release 1.2's layout): cells in blue, the 951 cells that the ECO added in red, the sixteen SRAMs in grey, M7 straps and wires in orange](runs/release-1.3-layout.png)

**Release 1.3 is signed off.** It adds two statistics counters, `LOOKUP_COUNT` and `HIT_COUNT`, to release 1.2's layout as an ECO (section Release 1.3 below). On the ECO's final database `SIGNOFF_ARGS=--record make counters-signoff` gave **SIGNOFF PASS** (29 passed, `record` written) with all 9 steps of the ECO's sign-off script passing, and `signoff run signoff/tcam_stage_counters.toml --release` gave **SIGNOFF PASS** (30 passed, `lock` and `record` included). A fresh clone's `make signoff` then built every stage of release 1.2 and of the ECO from committed files and gave SIGNOFF PASS for both configurations, with every own check passing (section Release 1.3).

Release 1.2 (commit 886a86f) was signed off from a fresh clone, and release 1.1 (commit 2af12df) the same way at e827822. The earlier passes are recorded in [runs/first-full-pass.rst](runs/first-full-pass.rst) and the closure records.

## Targets and results

The 1.3 figures come from `SIGNOFF_ARGS=--record make counters-signoff` on the ECO's final database (fix stage at 1f49449; the record that the run wrote is commit 167efb0), unless a row says otherwise. The 1.2 figures come from `make signoff` in a fresh clone with the flow at b0c6083. Both runs gave SIGNOFF PASS with every own check passing.

| Target | Limit | Measured (1.3) | Measured (1.2) | Run |
|---|---|---|---|---|
| Throughput | 1.0 lookup/ns | 1.0 lookup/ns | 1.0 lookup/ns | bench workload, `goals` |
| Header-to-result latency | at most 7 cycles | 7 cycles in every run | 7 cycles in every run | bench, `goals` |
| Rule write | at most 160 free cycles | 132 in the workload, at most 138 in any run | the same | `goals` |
| No lookup sees a partly written rule | none | none | none | bench, and `gatesim` on the synthesized and final netlists |
| Coverage of lines and branches | 90% | 100% and 100% | 100% and 100% | `coverage` |
| Mutants caught (all, control) | 85%, 70% | 96.7% and 90% | 96.7% and 90% | `mutants` |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack >= 0 | +13.1 ps; +189.0 ps at TT, +266.3 ps at FF; +1,913 ps or more in shift mode | +9.9 ps; +223.0 ps at TT, +296.8 ps at FF; +2,031 ps or more in shift mode | `slack` |
| Hold at every corner, 10 ps uncertainty | slack >= 0 | +5.4 ps at FF, +13.2 ps at TT, +21.0 ps at SS, in both modes | +2.4, +11.8 and +18.5 ps | `slack` |
| Port registers near the mean clock arrival | sign-off limit (50 ps for `clk`, 100 ps for `axi_clk`) | within 26.3 ps | within 26.0 ps | `clocks` (`port_skew`) |
| Clock-pin slew at TT | 60 ps | 46.8 ps | 46.8 ps | `clocks` |
| Slew and capacitance | Liberty and SDC | pass at every corner and mode | pass | `electrical` |
| A buffer at every port | every port | pass | pass | `electrical` |
| Mean clock insertion delay | reported | `clk` 494.6 ps at SS, 362.2 ps at TT, 291.6 ps at FF; `axi_clk` 492.1, 358.1 and 283.7 ps | `clk` 494.2, 361.9 and 291.3 ps; `axi_clk` 496.9, 360.5 and 285.2 ps | `clocks` figures |
| Static IR drop, 4 mW per SRAM | 2% per rail | VDD 1.25%, VSS 1.05% | VDD 1.24%, VSS 1.04% | `ir` |
| Power of one copy | reported | 132.6 mW on the workload at TT (SRAMs 4 mW each, as configured), about 6.4 W for 48 copies | 132.4 mW | `power` |
| DRC, LVS | kit deck, no class beyond a stock block's | pass | pass | `drc`, `lvs` |
| Routing | no open, short or rule violation | pass: 0 router violations | pass | `routing` |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | flow, `routing` |
| Outline | 2:1 at 52% starting utilization, die at most 64,671 um2 | 359.64 x 179.82 um die (64,670 um2), 357.48 x 177.66 um core, fixed at RTL freeze | the same | `goals` ([record](runs/rtl-freeze.rst)) |
| Cells | about 50,000 (ceiling 100,000) | 56,222 synthesized, 63,729 in the final database, 1,726 of them hold cells | 57,010, 62,778 and 1,485 | `size`, `placement` |
| ECO: cells added, removed, resized, moved | at most 1,500 added, none moved | 951 added, 0 removed, 0 resized, 0 moved; 5,115 nets routed again | | `frozen`, `goals` |
| Insertion delay and skew at the registers | `axi_clk` mean within 10 ps of `clk`; port registers within 30 ps of the mean | `axi_clk` -2.5 ps (SS) and -7.9 ps (FF) from `clk`; port registers -23.6 to +22.6 ps at SS and -17.7 to +16.7 ps at FF, pass | +2.7 and -6.2 ps; -24.0 to +22.7 ps and -17.4 to +16.4 ps | `make clock-report` |
| SRAM clock lead | 80 to 110 ps at SS, at least 50 ps at FF | 85.5 to 109.2 ps at SS, 65.7 to 102.5 ps at FF, pass | 85.0 to 108.7 ps and 65.5 to 102.3 ps | `make clock-report` |
| Pin sides and order, macros, chains | plan | pass on the final database | pass | `make counters-check-final`, `make check-final` |
| Scan shift through every chain | every chain | 16 chains, 10,526 flops, pass on the final netlist | 16 chains, 10,421 flops | `scripts/scan_shift.sh` |
| Four-state reset simulation | no X after reset | pass, on the patched sources | pass | `tb/run_reset_x.sh` |
| SLVT share | at most 25% of cells | 0.7% of 63,729 cells, pass | 0.7% of 62,778 | `make counters-cells`, `make cells-final` |

## Status

RTL freeze: commit c08c66c, with the outline above ([record](runs/rtl-freeze.rst)).

Closed: the specification, the review table, the RTL at 16 slices with per-slice copies of the rule index, the self-checking bench with its reference model, mutants and coverage (in CI), the four-state reset simulation, the constraints of both modes, the floorplan, pins and scan chains, routing to GDS, DRC and LVS, and the project's own sign-off scripts: the scan shift simulation, the clock report, the bus plan, the SLVT share and the hand-off views.

The slice count is 16, not the 20 first planned, because trial synthesis put 16 slices nearest the 50,000-cell estimate ([record](runs/trial-synthesis.rst)). The key is therefore 96 bits and the design has 16 SRAMs.

Closure by class, second to fourth passes (each record gives the diagnosis, the fix, the trials and the figures before and after):

- [IR drop](runs/closure-ir.rst): the rail below each SRAM row lay in the SRAM grid's halo and had no via stack along the SRAMs, and row ends beside the SRAMs lay up to 10 um from a strap. Closed: VDD 2.20% to 1.24%, VSS 6.82% to 1.05% (third pass, and the same in the fourth).
- [Electrical](runs/closure-electrical.rst): the `scan_en` tree by levels, a buffer at every scan port, design-rule repair on the global route with nets of more than 64 loads split, and slew repair on the extracted routes in the ECO stage. Closed: no slew or capacitance miss at any corner (third and fourth passes).
- [Clock tree](runs/closure-tree.rst): LVT buffers and gates beside their registers, every leaf of both clocks balanced at SS and FF, SRAM branches repeated, leaf buffers moved to their registers. The second ECO round moves the four leaf buffers that a dummy load had kept at the tree builder's points, and sets the SRAM lead and the late port registers by the threshold flavour of their clock cells. Closed in the fourth pass: clock-pin slew at TT 59.1 ps (60), SRAM lead 85.5 to 104.3 ps at SS, port registers within 26.2 ps, `axi_clk` within 5.0 ps of `clk`.
- [Hold](runs/closure-hold.rst): setup, design-rule and hold repair on the global route, then the ECO stage on the extracted routes. In the third pass the first ECO round's slew repair sped up two `axi_clk` to `clk` paths, and 2 endpoints at FF missed by up to 9.9 ps. The second ECO round judges hold on the first round's extracted routes and puts delay cells at those endpoints' own pins. Closed in the fourth pass: +3.0 ps at FF, the thinnest figure of the design; setup at SS is +10.3 ps.
- Routing: the second pass's M2 spacing at an SRAM pin did not recur; the third and fourth passes routed with 0 violations, and both ECO rounds' routes too.
- `runs/signoff.csv`, which the `record` check reads, holds release 1.2's rows (`tcam_stage`), written by `signoff run --record` on the 1.2 database of the fresh clone (flow at b0c6083), and release 1.3's rows (`tcam_stage_counters`), written by the ECO's `--record` run at 1f49449. Release 1.1's record is the file at 2af12df. `signoff/pending` is gone.
- The thinnest figures of 1.3 are hold at FF (+5.4 ps in sign-off) and setup at SS (+13.1 ps).
- CI: 8 passed at bfd0b0d in a clean clone with an empty HOME (30 minutes, beside a fresh-clone build), the counters ECO's function checks included, as at e6c0c74 (the release 1.3 commit), d12bcb4, d0842d8 and 167efb0. The commits after bfd0b0d change documents only. e6c0c74 moves the cell-library loading of the report and hand-off scripts into `scripts/libraries.tcl`. On the ECO's layout the clock report at SS and FF, the bus plan, `make counters-paths`, `make counters-port-hold` and `make counters-handoff` gave byte-identical reports and views before and after it (the bus plan's commit line aside). Release 1.2's own checks were not run again with it.

## Release

### Release 1.3

Release 1.3 adds `LOOKUP_COUNT` (0x010) and `HIT_COUNT` (0x014), which count the results that leave the east edge and those that hit ("Interface of tcam_stage", section Statistics counters). No port changes. The change is an ECO on the 1.2 final database: the 1.2 RTL, bench, constraints, flow and stage digests stay as they are, the RTL and bench change is a patch in `eco/counters/` that make applies to a copy, and the ECO has its own sign-off configuration, `signoff/tcam_stage_counters.toml`, with the locked limits, a `[frozen]` table and the goals of at most 1,500 cells added and none moved ([plan](doc/plan.rst), section Functional ECO; [record](runs/counters-eco.rst)).

**1.3 is signed off.** Release 1.3 is commit e6c0c74. Its stage digests are those of the signed-off build (`make -n counters-final` and `make -n final` have nothing to do there): the commits after 1f49449 up to it change report scripts, make targets and documents, and the commits after it change documents and the form of the `counters-port-hold` recipe, whose reports stayed byte-identical. The ECO's stages ran in one checkout, each at the content of its inputs: patch, placement, scan and clock at f8ecf40, the route stage at 3f92339, the repair stage at 1b54974, and the fix and final stages at 1f49449. On that final database:

- `SIGNOFF_ARGS=--record make counters-signoff` gave **SIGNOFF PASS** (29 passed, `lock` included, `record` written) and passed all 9 steps: the flow, the sign-off run, scan shift through all 16 chains, the four-state reset simulation on the patched sources, the floorplan check, the SLVT share, the clock report at SS and FF and the bus plan. `runs/signoff.csv` gained the ECO's 18 rows and kept release 1.2's. One file holds both configurations: `signoff run signoff/tcam_stage.toml --release` on release 1.2's database, run again after the ECO's rows were added, gave SIGNOFF PASS (29 passed, `record` included).
- `signoff run signoff/tcam_stage_counters.toml --release` gave **SIGNOFF PASS** (30 passed, `lock` and `record` included).
- `make handoff` and `make liberty-compare` on the ECO's database and sign-off parasitics (the commands that `make counters-handoff` now runs) wrote every view; the 72 resolved port slacks agreed with the project SDC within 0.001 ps, and the model's setup, hold and latest clock-to-output lie within 5.2 ps of the flat layout.
- `make counters-paths` at SS and FF: the thinnest paths through the new logic are +26.5 ps of setup into the counters and +0.7 ps of hold at FF from `s_axi_wdata[26]` into the write registers, a figure that sign-off's own timing puts at +7.0 ps (below). Sign-off's worst hold at FF, +5.4 ps, lies on release 1.2's station data paths from P6 to P7.

| Figure | 1.2 (b0c6083) | 1.3 (1f49449) |
|---|---|---|
| Cells in the final database | 62,778 | 63,729 (951 added, none removed, resized or moved) |
| Hold cells | 1,485 | 1,726 (241 from the ECO's repair stage) |
| Cell area | 8,857.2 um2 | 8,978.0 um2 |
| Power at TT, bench workload | 132.4 mW | 132.6 mW |
| Setup at SS / TT / FF | +9.9 / +223.0 / +296.8 ps | +13.1 / +189.0 / +266.3 ps |
| Hold at SS / TT / FF | +18.5 / +11.8 / +2.4 ps | +21.0 / +13.2 / +5.4 ps |
| `axi_clk` minus `clk`, SS / FF (limit 10) | +2.7 / -6.2 ps | -2.5 / -7.9 ps |
| Port registers, SS / FF (limit 30) | -24.0 to +22.7 / -17.4 to +16.4 ps | -23.6 to +22.6 / -17.7 to +16.7 ps |
| SRAM lead, SS / FF | 85.0 to 108.7 / 65.5 to 102.3 ps | 85.5 to 109.2 / 65.7 to 102.5 ps |
| Clock-pin slew at TT (limit 60) | 46.8 ps | 46.8 ps |
| Scan flops, shift cycles | 10,421, 913 | 10,526, 945 |
| SLVT share | 0.7% | 0.7% |

The ECO's 951 cells: the patch's 689 (105 flops and 584 gates), 8 clock leaf buffers, 8 scan-enable leaf buffers, 242 cells of the repair stage (239 hold cells from the resizer, 2 endpoint hold cells and 1 slew buffer) and 4 slew buffers of the fix stage. Release 1.2's target of at most 1,500 hold cells applied to that release; with the ECO's hold cells the layout has 1,726.

How it got there ([record](runs/counters-eco.rst)):

- The first and third routes stopped on DRT-1231. The second stalled at 258 violations where the counters' cells filled every gap of the AXI block, which led to 4 free sites beside each new cell.
- The fourth ended with 539 violations, 454 of them in 12 bins of 10 um around the new cells, where the router keeps the old wires fixed. It also had -270.3 ps of setup, through hold cells that had been placed before the route on parasitics without the new wires.
- The fifth route repaired setup on placement estimates, placed no hold cells, and took the nets of the crowded bins again. It ended with 234 violations and -63.8 ps of setup on one weak new flop.
- The repair stage mended hold, slew and setup on the fifth route's extraction and routed the changed nets, the crowded bins and the nets that the fifth route's violations name: 0 violations after 5 passes (1b54974).
- Sign-off of that layout failed on two items of `electrical`: the new NAND2 that ANDs `s_axi_awvalid` and `s_axi_wvalid` sat on the two port nets, since the patch takes only a `BUF` cell for a port buffer and these ports' buffers are `HB4xp67`; and 7 pins at SS were over 320 ps, by up to 10.9 ps, on 3 nets that the repair route had taken again. The fix stage (`eco/fix.tcl`) moved the NAND2's inputs behind the port buffers, buffered the nets within 10 ps of the limit, and routed 12 nets to 0 violations.
- `make counters-fix-guards` (fb5a015) runs the fix stage on the repair stage's layout with three bad inputs: a start database whose buffer of `s_axi_awvalid` has another name, one where it has another size, and constraints with a hold uncertainty that the stage's slew buffer breaks. Each stopped the stage with its guard's message (port buffer, resized start cell, hold misses 2 to 3 at FF). The target's own comparison failed, as it should, when given a message that the stage does not print.

A fresh clone's `make signoff` built every stage of release 1.2 and of the ECO from committed files and signed off both. Release 1.2 gave SIGNOFF PASS (28 passed) with its 7 own checks passing. The ECO gave SIGNOFF PASS (29 passed) with all 9 steps of its script passing. The run was started at d0842d8. The end of a session stopped it in release 1.2's first ECO round, and the same command at ef3ddd4 went on from the stage stamps; the commits in between change documents and report recipes only. The final layouts match the signed-off builds: the DEF and the netlist byte for byte, the GDS and the SPEF apart from their dates ([record](runs/counters-eco.rst), section Fresh-clone make signoff).

Known weaknesses of the ECO scripts, not yet mended:

- `eco_port_net` in `eco/functional.tcl` takes only a `BUF` cell for a port's buffer, which put the new NAND2 on two port nets. The fix stage mends the layout; the patch stage itself is unchanged, since a change would run every ECO stage again.
- `eco/repair.tcl` says that it writes `5_route.odb` for the finishing steps. Make renames that file to `5_2_eco_repair.odb` for the fix stage, which writes `5_route.odb`; the comment waits for the next change to the repair stage, which is an input of its digest.
- The fix stage's slew procedure repeats the driver search of the repair stage's `eco_slew_drivers`, and buffers new drivers too, where the repair stage makes them stronger.
- The ECO sessions' hold query, `hold_ends` in `flow/timing.tcl`, did not list a D pin whose path was bounded by `set_min_delay`, where a query to that pin gave -40.6 ps (seen while making the bad inputs of `make counters-fix-guards`). The project's constraints have no such bound; constraints that add one would hide its misses from the ECO stages' guards.
- The hold of `s_axi_wdata[26]` into `u_axi_regs.counter_write_data[26]` at FF differs between sessions: -2.5 ps in the fix stage's own timing on the repair stage's layout, where sign-off gave +6.8 ps, and +0.7 ps in `make counters-paths` on the final layout, where the `--release` run's hold report gives +7.0 ps. They take the input's arrival from different reference registers. Only sign-off's figure is the verdict.
- The repair stage's hold margin of 5 ps applies to release 1.2's own paths too. It put hold cells at 68 `hdr_in_data` pins whose paths into P1 had +3.8 to +6.5 ps at FF on release 1.2's layout, which passed sign-off without them; they now have +40.5 to +46.3 ps (`make counters-port-hold`), and the pins' Liberty arcs moved by about 100 ps (integration notes, section Release 1.3). Mending it runs the repair stage and every later stage again.
- The route stage judges setup on placement estimates. On the fifth route, `u_counters.hit_count[28]` stood at +22.3 ps or more there and at -63.8 ps once routed and extracted.
- The route stage names one SE pin in the script, whose net it routes again from the start. The cause of the DRT-1231 stops on that pin and one other is not known.
- The route stage's dont-touch marks stay in its database. The repair stage clears them, where the route stage should clear its own.
- `eco_repair_hold` takes a `refresh` argument that no caller passes any more. The repair stage's loop that keeps start cells for its setup repair repeats the cell half of `eco_keep_start`. The route stage names its SE pin by hand, where the repair stage reads such pins from the route log. All three wait for the next change to the route stage, since `eco/routing.tcl` and `eco/route.tcl` are its inputs.
- `eco_route` in `eco/routing.tcl` repeats the route block of `flow/eco.tcl`, which cannot change without changing release 1.2's digests.
- `eco_leaf_buffer` in `eco/functional.tcl` is close to the scan-enable buffer procedure of `flow/scan_enable_tree.tcl`.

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

Open from the review of 1.2, for the next flow change: `swap_faster` in `flow/clock_fixes.tcl` could call `swap_master`; the `set changes {}` before the clock loop of `balance_clock_roots` is dead; `root_gap` is measured again at the top of each step; and the closing print measures each clock's mean twice per corner. The DRT-1231 handler of `flow/eco.tcl` looks for pin names in the router's returned error, which names none (the counters ECO reads them from the log instead). Each would change release 1.2's tree or ECO stage digest, so they stay until the flow changes for another reason. Release 1.2 was built by `make place` and then `make signoff` in one clone, not by one `make signoff`.

Not done for 1.1 in this repository's runs: a `make signoff` from a fresh clone that builds every stage. The fourth pass ran in the third pass's clone, which took the second pass's placement by its content digest and built every later stage itself.

## Building

The project needs the tools of this machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout and the sign-off command `signoff`, which is the project's sign-off and the only source of SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage, the four-state reset simulation, the same three on the counters ECO's patched sources, the flow through global placement, `signoff --early` on the placed database, and the floorplan check. It ends with a passed and failed count. |
| `make signoff` | The flow to GDS, `signoff run signoff/tcam_stage.toml` in full, then the project's own checks: scan shift through every chain, the four-state reset simulation, the floorplan check on the final database, the SLVT share, the clock report at SS and FF, and the bus plan. Then the same for the counters ECO (`make counters-signoff`). It takes hours and fails unless every part passes. |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `eco2`, `final` | The flow by stage in `build/flow`. A stage runs again when the content of its inputs changes. `cts` builds and balances the tree and sets the SRAM lead and the port registers' clock on a global route. `route` repairs design rules, setup and hold on the global route, with `HB4xp67` delay cells for hold, and routes. `eco` and `eco2` are two rounds of `flow/eco.tcl`: each extracts the database in a session of its own (`flow/eco_extract.tcl`), mends slew, the clock and hold on those parasitics, routes again only the nets of changed cells, and extracts the result. |
| `make counters-sources` ... `counters-final` | The counters ECO of release 1.3 on the 1.2 final database, by stage: the patched copy of the sources in `build/eco/counters/src`, its synthesis, then the patch, placement, scan, clock, route, repair, fix and final stages, each with its database in `build/flow/results/asap7/tcam_stage/counters`. A stage runs again when the content of its inputs changes. |
| `make counters-signoff` | The ECO to GDS, `signoff run signoff/tcam_stage_counters.toml` in full, then the own checks on the ECO's database. `make signoff` runs it after release 1.2's sign-off, and fails unless both pass. `SIGNOFF_ARGS=--record` passes `--record` to the sign-off run. |
| `make counters-handoff` | After `make counters-signoff`: `make handoff` and `make liberty-compare` on the ECO's final database and its sign-off parasitics. |
| `make counters-equiv-fault` | Shows that `equiv` can fail: the ECO's layout against the synthesis of a deliberately wrong patch (`eco/counters/faults/wrong_enable.patch`) must fail. |
| `make counters-port-hold` | Hold at FF from six `hdr_in_data` pins on release 1.2's layout and on the ECO's, each with its sign-off parasitics (`eco/port_hold.tcl`). |
| `make counters-paths` | The worst setup (CORNER=slow) or hold (CORNER=fast) path of each group of paths through the counters, from the ECO's sign-off parasitics. |
| `make hold-shift` | After `make eco`: how far the detailed route and extraction moved hold slack, the SRAM lead and the port registers from the route stage's estimate (`scripts/hold_shift.tcl`), the figures behind the route stage's hold margin. |
| `make handoff` | GDS, LEF abstract, netlist, SPEF and Liberty of each corner, and stand-alone constraints for each mode and corner with the port delays resolved for the layout, in `build/handoff`. It checks that each resolved SDC gives the port slacks of the project SDC within 0.1 ps (`scripts/handoff_sdc.tcl`, `scripts/handoff_sdc_compare.tcl`). |
| `make liberty-compare` | After `make handoff`: ten input and eight output arcs of the SS Liberty model against the flat layout (`scripts/liberty_compare.tcl`). |
| `make ir-map` | Maps of the static drop of VDD and VSS from the voltages of the last `signoff run` (`scripts/ir_map.py`), in `build/signoff`. |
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
| `tb/` | Reference model, self-checking bench, four-state reset simulation |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS settings by stage and the hook scripts; `flow/floorplan/` holds outline, macros, pins, taps and power grid |
| `scripts/` | Scan swap and stitch, floorplan check, cell counts, layout picture, CI steps |
| `eco/` | The counters ECO of release 1.3: its patches (`eco/counters/`), the register comparison and the stage scripts |
| `signoff/` | Sign-off configurations of release 1.2 and of the counters ECO, and the locked limits |
| `doc/` | Plan, interface, design review and integration notes |
| `runs/` | Run records and the table of runs |
