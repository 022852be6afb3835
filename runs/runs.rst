Runs
====

One row for each run that decided something. Slack is at the slow corner in
ps. Hold, DRC and routing figures appear once the run reaches those stages.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - trial synthesis, 16/20/24 slices
     - 9bffb8a
     - synthesis
     -
     -
     -
     -
     -
     - 6,687 / 7,704 / 8,808 um2 of cells
     - trial-synthesis.rst
   * - bench, mutants, coverage
     - 47835f0
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - bench-mutants-coverage.rst
   * - first placement at 16 slices
     - 93695f9
     - detailed placement
     - +29.8
     - 0
     - not timed (ideal clocks)
     -
     -
     - 7,607 um2 of cells, 54,092 cells
     - earlier outline, superseded
   * - CI from a clean checkout
     - 34eb9db
     - global placement
     -
     -
     -
     -
     -
     - 356.4 x 178.2 um die
     - placement.rst
   * - global route of the placed floorplan
     - 36b7fab
     - global route
     -
     -
     -
     - 0 in every channel and layer
     -
     -
     - placement.rst
   * - placement and clock tree, scan-sized outline
     - 36b7fab
     - clock tree
     - -12.8 placed, -0.4 after the tree
     - -13.8 placed, -0.6 after the tree
     - flow repair met it, 8,679 hold buffers
     -
     -
     - 9,210 um2 of cells, 67,120 cells
     - placement.rst
   * - per-slice rule index copy (reverted)
     - 66d17c0
     - detailed placement
     - -135.1
     - -1251.5
     -
     -
     -
     - 7,572 um2 of cells, 53,200 cells
     - rule-index-copy.rst
   * - kept per-slice copies, scan_en tree, clean clone
     - d469dcf
     - detailed placement
     - +132.0
     - 0
     - not timed (ideal clocks)
     -
     -
     - 7,956 um2 of cells, 57,509 cells
     - rule-index-copy.rst
   * - clock tree balanced on a global route, clean clone
     - c2e142d
     - clock tree
     - -19.1 (global route estimate, before repair)
     - -68.6
     - -188.4 before repair
     -
     -
     - 604 + 10 delay buffers in the tree
     - clock-tree.rst
   * - first full make signoff, clean clone
     - 712e48a
     - detailed route, stopped in its second iteration (30,287 violations at 10%)
     - no miss after the route stage's design repair
     - 0
     - 3,086 misses, worst -151.2, not repaired
     - 0 on every layer
     -
     -
     - first-full-pass.rst
   * - second full make signoff, clean clone
     - 12f68df
     - GDS and sign-off verdict: SIGNOFF FAIL
     - +62.1 (routed, extracted)
     - 0
     - 1,203 misses at FF, worst -147.6, not repaired
     - 0 on every layer
     - 0 after detailed route; signoff drc passes
     - 8,879 um2 of cells, 61,057 cells
     - first-full-pass.rst
   * - sign-off again on the same database, clean clone
     - b0a6e65
     - sign-off verdict: SIGNOFF OPEN, every miss on the pending list
     - +62.1
     - 0
     - as above
     -
     -
     -
     - first-full-pass.rst
   * - tree and hold-repair trials on that run's databases
     - 12f68df
     - clock tree, global route
     -
     -
     - hold repair left -89.4 worst, 17.1 ns in all
     -
     -
     - stock tree 140 ps shorter with LVT BUFx12f
     - clock-tree.rst
   * - RTL freeze and outline
     - c08c66c (RTL), d469dcf (floorplan)
     - floorplan
     -
     -
     -
     -
     -
     - 359.64 x 179.82 um die, 52.0%
     - rtl-freeze.rst
   * - clock-tree trials on the first pass's placement, 4 threads
     - working tree from 6a76e22 to e16d688, and a repeated-branch variant not committed (the record describes each trial)
     - clock tree, global route
     - +26.6 to +37.9 after the tree
     -
     - -96.8 to -109.6 after the tree, not repaired
     -
     -
     - 410 to 466 delay buffers
     - closure-tree.rst
   * - route-stage repair trial on trial 1's tree
     - 508e2a7 (script as at that commit)
     - global route, repaired and routed again
     - +37.9
     -
     - 0 misses at SS and FF after 5,857 hold buffers
     - 0 on every layer
     -
     - +1.3% area in hold buffers
     - closure-hold.rst
   * - second pass, make signoff in a clean clone
     - ef471ac (placement), 34ba939 (tree), f934f2f (route stage, sign-off)
     - GDS and sign-off verdict: SIGNOFF FAIL (IR and port-buffer rows no longer failed; one M2 spacing)
     - +37.6 (routed, extracted); +10.0 on the global route after the repair
     - 0
     - 19 misses at FF, worst -9.7; none at SS
     - 0 on every layer
     - 1 router violation (M2 spacing at an SRAM pin); signoff drc passes
     - 8,934 um2 of cells, 65,967 cells; 539 delay buffers in the tree
     - closure-tree.rst, closure-hold.rst, closure-electrical.rst, closure-ir.rst
   * - CI in a clean clone with empty HOME
     - f934f2f
     - flow through global placement and its checks
     -
     -
     -
     -
     -
     - 5 passed in 29 minutes (global placement step 1,460 s)
     - README
   * - tree trials 6 to 8 on the first pass's placement, 4 threads
     - 464df4b, c6d14f1
     - clock tree, global route
     - +28.3 to +29.1 after the tree
     -
     - -87.9 to -96.1 after the tree, not repaired
     -
     -
     - 274 to 280 delay buffers (BUFx12f LVT)
     - closure-tree.rst
   * - third pass in a clean clone, tree stage
     - ef471ac (placement, reused), c6d14f1 (tree)
     - clock tree, global route
     - -4.1 after the tree, before the route-stage repair
     -
     - -100.5 after the tree, not repaired
     -
     -
     - 352 delay buffers; every clock target met on the global route
     - closure-tree.rst
   * - third pass, route stage in the clean clone, 8 threads
     - 9a0fb1b (tree of c6d14f1)
     - detailed route
     - +6.4 on the global route after repair; +20.7 extracted
     -
     - no miss at SS or FF, extracted
     - 0
     - 0 router violations (53 min)
     - 169 fanout buffers, 5,073 hold buffers; 25 slew pins extracted
     - closure-hold.rst
   * - ECO second attempt (whole design routed again), make signoff
     - 6a74bb9 (ECO stage of 9bd081b)
     - sign-off
     - +17.6
     -
     - 2 endpoints at FF, worst -9.9
     -
     - 21,314 M2 minimum-area and 27,011 V1 enclosure misses from wires rewritten by extraction
     - 144 hold and 36 slew buffers; slew passes; clock-pin slew at TT 19 pins, 95.8 ps
     - closure-hold.rst
   * - CI in a clean clone with empty HOME
     - 6a74bb9
     - flow through global placement and its checks
     -
     -
     -
     -
     -
     - 5 passed in 28 minutes (global placement step 1,400 s)
     - README
   * - third pass, make signoff (ECO third attempt), clean clone
     - 7c6e231 (flow), f40fc41 (sign-off)
     - sign-off
     - +20.7
     -
     - 2 endpoints at FF, worst -9.9, 13.2 in all
     - 0
     - routing, DRC, LVS pass
     - 66,493 cells; slew passes; clock-pin slew at TT 19 pins, 98.3 ps; power 133.2 mW; IR 1.24% / 1.05%
     - closure-hold.rst, README
   * - second ECO round, five trials stopped before the route, third pass's database
     - working tree before 703d059
     - ECO edits
     - +20.7 (session's parasitics)
     -
     - no miss at SS or FF after 12 delay cells, on the session's parasitics
     -
     -
     - 4 clock leaves moved, 2 SRAM branch cells and 12 port-register clock cells made faster; the estimators tried are in closure-hold.rst
     - closure-tree.rst
   * - fourth pass, make signoff (second ECO round), clean clone of the third pass
     - 703d059
     - sign-off
     - +10.3
     -
     - met at every corner: +3.0 at FF, +8.0 at TT, +15.0 at SS
     - 0
     - routing, DRC, LVS pass; second round's route 37 min, 0 violations
     - 66,505 cells; clock-pin slew at TT 59.1 (60); power 133.2 mW; IR 1.24% / 1.05%; SIGNOFF OPEN (record only); own checks pass
     - closure-hold.rst, closure-tree.rst, README
   * - signoff run --record on the fourth pass's final database
     - 77b8902 (flow at 703d059)
     - sign-off
     - +10.3
     -
     - +3.0 at FF
     -
     - routing, DRC, LVS pass
     - SIGNOFF PASS, 27 passed, record not applicable in its own run; wrote runs/signoff.csv (e827822)
     - README
   * - fourth pass, make signoff again with the record
     - e827822 (flow at 703d059)
     - sign-off
     - +10.3
     -
     - +3.0 at FF
     - 0
     - routing, DRC, LVS pass
     - SIGNOFF PASS, 28 passed, record 20 of 20; own checks 9 passed, 0 failed
     - README
   * - signoff run --release on the fourth pass's final database, 6 jobs
     - e827822 (flow at 703d059)
     - sign-off with the release bars
     - +10.3
     -
     - +3.0 at FF
     - 0
     - routing, DRC, LVS pass
     - SIGNOFF PASS, 28 passed (2,347 s beside the make signoff run)
     - README
   * - CI in a clean clone with empty HOME
     - 9f0ce93
     - flow through global placement and its checks
     -
     -
     -
     -
     -
     - 5 passed in 27 minutes (global placement step 1,353 s)
     - README
   * - hold repair with the four HB delay cells freed, on the fourth pass's global route
     - 071e8c7 (trial script)
     - route-stage repair
     - +10.7
     -
     - 1,988 hold cells, margin 15 ps
     -
     -
     - 5,073 buffers in 1.1 at the same point
     - area-recovery.rst
   * - tree and route stages at 071e8c7 in a copy of the checkout
     - 071e8c7
     - global route after repair, then 60% of the first detailed-route iteration
     - -13.6
     -
     - 2,330 hold cells, margin 17 ps
     - 0
     - 6,832 router violations at 60% of iteration 0 (1.1: 6,735)
     - setup loss found, margin derived from the endpoint counts
     - area-recovery.rst
   * - 1.2 candidate, clean clone, make final (three ECO attempts)
     - synthesis to placement at 2af12df, tree and route at 9cdea1b, ECO at 336d15f
     - final database
     - +17.7
     -
     - 0 misses at SS and FF (ECO extraction)
     - 0
     - 0 router violations in every route
     - 62,847 cells, 1,554 hold cells
     - area-recovery.rst
   * - signoff run --record on the 1.2 candidate
     - ef50d84 (flow at 336d15f)
     - sign-off
     - +17.7
     -
     - +2.0 at FF
     - 0
     - routing, DRC, LVS pass
     - SIGNOFF PASS, 27 passed; wrote runs/signoff.csv; own clock report fails axi_clk - clk (-19.2 SS, -13.3 FF)
     - area-recovery.rst
   * - CI in a clean clone with empty HOME
     - ef50d84
     - flow through global placement and its checks
     -
     -
     -
     -
     -
     - 5 passed (steps 1,546 s)
     - README
   * - tree stage on the route stage's layer adjustments, clean clone
     - b4819ab
     - route stage's repair on the global route, then stopped
     - +10.8
     -
     - 1,438 hold cells at 1,003 endpoints (candidate: 1,319 at 883)
     - 0
     -
     - change taken back in b0c6083
     - release-1.2.rst
   * - ECO round 1 of b0c6083 on the candidate's route, stopped before its detailed route
     - b0c6083
     - ECO edits
     - +10.3
     -
     - 163 hold cells at 158 endpoints (candidate: 229 at 211)
     -
     -
     - axi_clk - clk +2.6 SS, -6.4 FF after 4 root swaps
     - release-1.2.rst
   * - 1.2, make signoff in a fresh clone
     - placement at 7c94d5c, every later stage at b0c6083
     - sign-off and own checks
     - +9.9
     -
     - +2.4 at FF
     - 0
     - routing, DRC, LVS pass
     - SIGNOFF PASS, 28 passed; 62,778 cells, 1,485 hold cells, 8,857.2 um2; own checks pass
     - release-1.2.rst
   * - signoff run --record on the 1.2 database
     - b0c6083
     - sign-off
     - +9.9
     -
     - +2.4 at FF
     - 0
     -
     - SIGNOFF PASS, 28 passed with lock; wrote runs/signoff.csv
     - release-1.2.rst
   * - CI in a clean clone with empty HOME
     - b0c6083
     - flow through global placement and its checks
     -
     -
     -
     -
     -
     - 5 passed (36 minutes beside the tree stage)
     - README
   * - signoff run --release, make handoff and make liberty-compare on the 1.2 database
     - b0c6083, record at 189cc6c
     - release bars, views
     - +9.9
     -
     - +2.4 at FF
     - 0
     - routing, DRC, LVS pass
     - SIGNOFF PASS, 29 passed; 72 port slacks within 0.001 ps; Liberty within 5.2 ps (earliest clock-to-output 21.4 to 26.6 ps later)
     - release-1.2.rst
   * - counters ECO: patched bench, coverage and mutants (signoff --only lock,design,bench,mutants,coverage)
     - fc58522
     - RTL simulation
     -
     -
     -
     -
     -
     - PASS on every group; the three survivors of 1.2, none in the new logic
     - counters-eco.rst
   * - counters ECO: patch, place, scan and clock stages; equiv against the patched and a wrong synthesis; frozen
     - 67b15f0
     - clocked patch (4_clock.odb)
     -
     -
     -
     -
     -
     - 105 registers and 584 gates added, 8 leaf buffers; equiv PASS, and FAIL on the 32 LOOKUP_COUNT registers against the wrong patch; frozen PASS, 697 cells added
     - counters-eco.rst
   * - counters ECO: first route of 885 nets
     - 67b15f0
     - detailed route, stopped
     -
     -
     -
     -
     - 1,018 when it stopped
     - DRT-1231 on an untouched pin, whose name the handler could not read
     - counters-eco.rst
   * - counters ECO: hold repair before the route, second route of 1,291 nets
     - dbf1d65
     - detailed route, stopped
     - +9.9
     -
     - 300 hold cells
     -
     - 258 after 9 passes, all at (80 to 100, 130 to 150) um
     - the router stalled where the counters' cells filled every gap
     - counters-eco.rst
   * - CI in a clean clone with empty HOME
     - dbf1d65
     - flow through global placement and its checks
     -
     -
     -
     -
     -
     - 8 passed (about 47 minutes), the counters ECO's function checks included
     - README
   * - counters ECO: placement with 4 free sites beside each new cell, third route of 1,292 nets
     - c02f0c5
     - detailed route, stopped
     - +9.9
     -
     - 300 hold cells
     -
     - 3,985 after the first pass, 514 after the second
     - DRT-1231 on an SE pin in the third pass; placement moved its cells 3,018 um in all against 1,575
     - counters-eco.rst
   * - counters ECO: scan-enable leaves of their own, fourth route of 1,276 nets
     - 70cc701, rebuilt from the patch stage at f8ecf40 with the same results
     - detailed route, ended with violations; extracted
     - -270.3
     -
     - 300 hold cells before the route; 27 misses at SS and 38 at FF after it (worst -39.5)
     -
     - 539, unchanged over the last 60 passes, 454 of them in 12 bins of 10 um around the new cells
     - DRT-1231 on the same SE pin as the third route; setup missed on the new logic, through the hold cells placed before the route
     - counters-eco.rst
   * - CI in a clean clone with empty HOME
     - 6933d87
     - flow through global placement and its checks
     -
     -
     -
     -
     -
     - 8 passed (36 minutes, beside the fourth route)
     - README
   * - counters ECO: setup repair of the new logic on placement estimates, no hold cells, crowded bins routed again; fifth route of 868 changed nets and 3,411 nets in crowded bins
     - 3f92339
     - detailed route, ended with violations; extracted
     - -18.0 on placement estimates, +18.1 after the repair (new logic +22.3); -63.8 extracted
     -
     - left to the repair stage; 50 misses at SS and 133 at FF once extracted (worst -98.2)
     -
     - 234, unchanged from the fourth pass to the 64th, at most 20 in one 10 um bin
     - 1 new gate resized, no cell added; DRT-1231 on the first route's SE pin
     - counters-eco.rst
   * - counters ECO: repair stage on the fifth route's extraction (hold, slew, setup), route of the changed nets, the crowded bins and the violations' nets
     - 62cf11b
     - detailed route clean; the fill's placement check failed, no database written
     - +11.7 before the route
     -
     - 0 misses at SS and FF before the route
     -
     - 0 after 6 passes (8,723, 352, 178, 1, 1, 0)
     - 242 cells added (947 in the ECO); 0 slew misses; one overlap of a new cell made stronger and not legalised (mended at 1b54974, not run again); trials stopped on signal 11, RSZ-0074, RSZ-3009 and RSZ-3017 before this order
     - counters-eco.rst
   * - counters ECO: repair stage with the grown new cells legalised
     - 1b54974 (bd4ee26 content)
     - detailed route clean, filled
     - +11.7 before the route
     -
     - 0 misses at SS and FF before the route
     -
     - 0 after 5 passes (9,013, 392, 210, 3, 0)
     - 242 cells added, as at 62cf11b; the fill's placement check passed
     - counters-eco.rst
   * - counters ECO: final stage and make counters-signoff on the repair stage's layout
     - 1b54974
     - sign-off
     -
     -
     -
     -
     - 0
     - SIGNOFF FAIL on electrical alone: 7 pins over 320 ps at SS (worst 330.9), and s_axi_awvalid and s_axi_wvalid meet a new NAND2 with no buffer; the 8 own-check steps passed
     - counters-eco.rst
   * - counters ECO: fix stage (new gates behind the port buffers, slew buffers), final stage
     - 1f49449
     - detailed route clean, filled
     -
     -
     -
     -
     - 0 after 4 passes (85, 5, 1, 0)
     - 2 pins moved, 4 nets buffered, 12 nets routed again; two earlier trials stopped in the script (a new hold cell at hdr_in_data[0] taken for a gate, and a slew limit set in the wrong unit)
     - counters-eco.rst
   * - counters ECO: SIGNOFF_ARGS=--record make counters-signoff
     - 1f49449, record at 167efb0
     - sign-off
     - +13.1
     -
     - +5.4 at FF
     - 0
     - 0
     - SIGNOFF PASS, 29 passed, record written; 9 of 9 steps passed; 951 cells added, 0 removed, resized or moved; 63,729 cells, 8,978.0 um2
     - counters-eco.rst
   * - counters ECO: make handoff, make liberty-compare, make counters-paths on the final layout
     - 1f49449
     - views
     - +26.5 into the counters
     -
     - +0.7 at FF into the write registers
     -
     -
     - 72 port slacks within 0.001 ps; Liberty within 5.2 ps (earliest clock-to-output 21.6 to 26.6 ps later); counters-paths mended at b3bd192
     - counters-eco.rst
   * - counters ECO: signoff run --release on the final layout
     - 1f49449, record at 167efb0
     - release bars
     - +13.1
     -
     - +5.4 at FF
     - 0
     - 0
     - SIGNOFF PASS, 30 passed, lock and record included
     - counters-eco.rst
   * - CI in a clean clone with empty HOME
     - 167efb0
     - flow through global placement and its checks
     -
     -
     -
     -
     -
     - 8 passed (27 minutes, beside the ECO's sign-off runs)
     - README
   * - CI in a clean clone with empty HOME
     - d0842d8
     - flow through global placement and its checks
     -
     -
     -
     -
     -
     - 8 passed (29 minutes)
     - README
   * - signoff run --release on release 1.2's database, with the ECO's rows in runs/signoff.csv
     - d0842d8, database of b0c6083
     - release bars
     - +9.9
     -
     - +2.4 at FF
     - 0
     - 0
     - SIGNOFF PASS, 29 passed, record included: one record file holds both configurations
     - release-1.2.rst
   * - make counters-port-hold on release 1.2's and the ECO's layouts
     - cbacfdb
     - report
     -
     -
     - five hdr_in_data pins: +3.8 to +6.5 at FF on 1.2, +40.5 to +46.3 on 1.3
     -
     -
     - the repair stage's 5 ps hold margin put hold cells on release 1.2's P1 input paths, which sign-off passed without them
     - counters-eco.rst
   * - CI in a clean clone with empty HOME
     - d12bcb4
     - flow through global placement and its checks
     -
     -
     -
     -
     -
     - 8 passed (28 minutes)
     - README
   * - CI in a clean clone with empty HOME
     - e6c0c74
     - flow through global placement and its checks
     -
     -
     -
     -
     -
     - 8 passed (29 minutes, beside a fresh-clone build)
     - README
   * - make counters-fix-guards on the repair stage's layout
     - fb5a015, layout of 1b54974
     - guard test
     -
     -
     -
     -
     -
     - the fix stage stopped on each of 3 bad inputs with its guard's message (port buffer, resized start cell, hold misses 2 to 3 at FF); with a wrong expected message the target failed
     - counters-eco.rst
   * - CI in a clean clone with empty HOME
     - bfd0b0d
     - flow through global placement and its checks
     -
     -
     -
     -
     -
     - 8 passed (30 minutes, beside a fresh-clone build)
     - README
   * - make signoff in a fresh clone, started at d0842d8 and resumed at ef3ddd4 from its stamps
     - ef3ddd4 (stage digests of e6c0c74)
     - both configurations signed off
     - +9.9 (1.2)
     -
     - +2.4 at FF (1.2)
     - 0
     - 0
     - release 1.2: SIGNOFF PASS, 28 passed, 9 of 9 steps; ECO: SIGNOFF PASS, 29 passed, 9 of 9 steps, setup +13.1, hold +5.4 at FF; final DEF and netlists byte-identical to the signed-off builds, GDS and SPEF apart from their dates
     - counters-eco.rst
   * - bench of the host port mends (tb/patches/host_port.patch)
     - e7c67a8 on the RTL of e0d9253 and 97147f5
     - bench, mutants, coverage
     -
     -
     -
     -
     -
     - fails in 10 of 12 runs before the mend, passes after; mutants 96.7% and 90%, coverage 100%
     - release-1.4.rst
   * - release 1.4, first build, make signoff
     - 4c9fbd4 (the same stage digests from 97147f5)
     - sign-off and own checks
     - +16.7
     -
     - +4.8 at FF
     - 0
     - 0
     - SIGNOFF FAIL, 27 passed, clocks failed (clock-pin slew 85.5 ps at TT); own clock report at SS failed (P1 -32.6 ps, SRAM lead 119.6 ps); 10 of 12 steps passed
     - release-1.4.rst
   * - release 1.4, second build, ECO round 1
     - ea013a1 and 0371455
     - ECO round 1, stopped
     -
     -
     -
     -
     -
     - SRAM lead 86.2 to 109.0 ps and P1 -15.3 to +4.3 ps at SS, then stopped in the new clock-pin step (STA-0116, then a name not found)
     - release-1.4.rst
   * - CI in a clean clone with empty HOME
     - ea013a1
     - flow through global placement and its checks
     -
     -
     -
     -
     -
     - 6 passed, about 15 minutes
     -
   * - release 1.4, second build, ECO rounds
     - 8b4e7a6
     - ECO round 2, stopped
     - +21.7 (round 1 session)
     -
     -
     - 0
     -
     - round 1 routed clean with a leaf buffer at command_request; round 2 had AXI port registers up to +38.3 ps at SS and stopped on its routed-design check with no net to route
     - release-1.4.rst
   * - CI in a clean clone with empty HOME
     - 42784f9
     - flow through global placement and its checks
     -
     -
     -
     -
     -
     - 6 passed, about 15 minutes
     -
   * - release 1.4, third build, make final
     - 1fdb797
     - ECO rounds and final
     - +11.7 (round 2, extracted)
     -
     - 0 misses in the sessions
     - 0
     - 0
     - clock-pin buffer midway on the wire to command_request; round 1 routed 303 nets to 0 violations; round 2 changed no net; AXI port registers -21.1 to +25.5 ps at SS
     - release-1.4.rst
   * - release 1.4, third build, make signoff
     - 1fdb797 (the build), 701edc6 (signoff/pending removed)
     - sign-off and own checks
     - +11.7
     -
     - +4.8 at FF
     - 0
     - 0
     - first run SIGNOFF FAIL only on the pending row that nothing failed under; then SIGNOFF PASS, 28 passed; 12 of 12 steps passed; clock-pin slew 34.4 ps at TT
     - release-1.4.rst
   * - release 1.4, hand-off views
     - 701edc6
     - make handoff and make liberty-compare
     -
     -
     -
     -
     -
     - every view written; 72 port slacks agree within 0.001 ps; Liberty model within 5.8 ps of flat on setup, hold and latest clock-to-output
     - release-1.4.rst
   * - release 1.4, signoff run --release
     - 701edc6
     - sign-off with the release bars
     - +11.7
     -
     - +4.8 at FF
     - 0
     - 0
     - SIGNOFF PASS, 29 passed, record 20 of 20
     - release-1.4.rst
   * - CI in a clean clone with empty HOME
     - 1305788
     - flow through global placement and its checks
     -
     -
     -
     -
     -
     - 6 passed, about 15 minutes
     -
