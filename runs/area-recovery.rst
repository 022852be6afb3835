Area recovery of the hold cells (release 1.2)
=============================================

Before
------

Release 1.1 (``make signoff`` at e827822) held 66,505 cells against 57,010
synthesized, with 9,081.6 um2 of cell area. The repairs had placed 5,229 hold
cells: 5,073 at the route stage and 144 and 12 in the two ECO rounds. The bus
plan put 3,176 of them on the header inputs, about six for each bit.

Causes
------

- The platform's dont-use list bars every ``*xp*`` cell, and with them the
  kit's delay cells ``HB1xp67`` to ``HB4xp67``. Each hold fix was a chain of
  ``BUFx2_ASAP7_75t_R``, about 14 ps at FF.
- The route stage repaired hold to a margin of 15 ps that was not derived
  from how far the detailed route and extraction then moved the figures.
- P1 was clocked up to 26.2 ps after the mean at FF, although its input side
  had 200.9 ps of setup slack and the input hold needed the cells.

Fix
---

- The hold repairs at the route stage and in the ECO rounds free
  ``HB4xp67_ASAP7_75t_R`` alone (``flow/timing.tcl``). Synthesis and
  design-rule repair keep the stock list. At SS the cell drives 0.72 to
  1.44 fF with 34.5 to 49.6 ps of output slew, and it gives the most delay for
  its area of the four.
- ``make hold-shift`` (``scripts/hold_shift.tcl``) measured on the 1.1 build
  how far hold slack moved from the route stage's global-route estimate to
  the extracted route. At FF, on the endpoints other than SRAM pins within
  60 ps, the move had a median of -2.1 ps, -5.4 at the 90th percentile and
  -13.3 at the 99th. The SRAM pins moved by -12.6 ps at the median, because
  their clock lead at FF fell by 10.4 ps on average, but none of them is near
  the margin on the estimate. The route stage's margin is now 6 ps, and the
  ECO rounds mend the rest to 5 ps on the extracted routes.
- The tree stage clocks the leaves of P1 12 ps early and those of P7 15 ps
  late (derivation in the plan, section Port register offsets). The clock
  work of the old second ECO round moved into the tree stage: leaf buffers
  move to their registers together with their dummy loads, SRAM leads under
  90 ps at SS on the global route take faster branch cells, and late port
  registers take faster clock cells above them.
- The route stage repairs setup again on the fresh route after the hold
  cells are legalised, and the ECO rounds repair setup below 5 ps.
- One script, ``flow/eco.tcl``, serves both ECO rounds, with report names of
  its own for each round. The duplicated code of the ECO scripts, the tree
  stage and the route stage is now in ``flow/timing.tcl`` and
  ``flow/clock_fixes.tcl``.

Trials
------

All trials reused the 1.1 placement, whose stage digest the new flow shares.

Hold cells on the 1.1 global route (``flow/global_route_repair.tcl`` with the
four delay cells freed, margin 15 ps, 4 threads). The resizer chose
``HB4xp67`` and placed 1,988 hold cells where 1.1 had 5,073 buffers, and
``pin_access`` found access points for every cell pattern.

Tree and route stages at 071e8c7, in a copy of the checkout with 8 threads
for the tree and 6 for the route:

==========================================  ==========================
Figure                                      Trial
==========================================  ==========================
Leaf buffers moved                          119 (48 in 1.1)
Port registers on the tree's global route   P1 -28.0 to +1.8 ps at SS
Hold endpoints below 17 ps at SS or FF      1,611
Hold cells at a margin of 17 ps             2,330
Setup at SS after the hold cells            +10.3 ps, then -13.6 ps
                                            on the fresh route
==========================================  ==========================

- On the trial's global route before repair, 854 endpoints lay below 5 ps at
  SS or FF, 1,052 below 10 ps, 1,278 below 13 ps and 1,611 below 17 ps. Every
  header input missed by 35.1 ps at the median at FF and 61.6 ps at SS, and
  most of the others were station-to-station paths at FF. This set the
  margin of 6 ps above.
- The setup loss came from the write data of one SRAM, whose fanout buffers
  had 200 ps of slew after the hold cells were legalised beside them. The
  second setup repair answers it.
- The trial's detailed route with the 2,330 delay cells counted 3,723
  violations at 30% and 6,832 at 60% of its first iteration, against 3,647
  and 6,735 for 1.1, so the delay cells add no pin-access trouble. It was
  stopped there to free memory for the full run.
- The ECO script ran on the 1.1 route stage's database up to its detailed
  route (4 threads). It moved the same four clock leaves as the old second
  round, made 2 SRAM branch cells and 12 port-register clock cells faster,
  and placed 14 hold cells.

Full run
--------

A clean clone built synthesis to placement at 2af12df, then took the flow
commits above and built the rest with ``make final`` and 8 threads. The
placement's content digest is the same at both commits, so no stage was
reused from another checkout.

- Tree stage (071e8c7): 119 leaf buffers moved, 130 leaves of port
  registers took an offset, 362 balance buffers, SRAM leads 91.1 to
  105.4 ps at SS on the global route, and 63 port-register clock cells made
  faster.
- Route stage (9cdea1b, margin 6 ps): 883 endpoints below the margin at SS
  or FF and 1,319 hold cells, none left to the endpoint loop. Setup at SS was
  +10.3 ps in the session, +6.6 ps on the fresh route and +13.8 ps after the
  second setup repair. The detailed route ended with 0 violations.
- Extracted: setup +18.9 ps at SS, and 69 hold misses at FF, worst
  -13.8 ps.
- First ECO attempt (9cdea1b). Round 1 raised five SRAM leads (the lowest
  76.9 ps at SS) with faster branch buffers and placed 226 hold cells at
  211 endpoints. Its setup at SS was +16.8 ps in the session but +0.7 ps
  once routed and extracted, on a path from ``stations[1].tenant_out[0]`` to
  ``u_tenant_window.p2_limit[1]`` with three of the new cells at 105 to
  116 ps each. ``u_axi_regs.staging[5].value[1]`` to
  ``u_rule_engine.rule_value[41]`` missed hold at FF by 36.2 ps: the hold
  cell behind the launching register took the net's load off its output, as
  in the third pass. Round 2 then tried a setup repair and stopped with
  RSZ-0074 (a net whose global route reached 1 of its 62 pins).
- Second ECO attempt (b8dbd7d): no setup repair on the routed database, and
  hold repair that keeps 20 ps of setup slack. Round 1 again raised the five
  SRAM leads and placed 229 hold cells at 211 endpoints, this time with setup
  at SS kept at +18.9 ps in the session and +17.7 ps once routed and
  extracted (0 router violations). The crossing path above missed by 36.2 ps
  again. Round 2 placed 3 hold cells and then stopped in design repair with
  RSZ-0074 (the global route of ``net7457`` reached 1 of its 9 pins), with no
  slew or capacitance miss to mend.
- Third ECO attempt (336d15f): round 2 runs through
  ``flow/eco_round2.tcl``, which leaves design repair out when no pin misses
  its slew or capacitance limit. Round 1 was not run again, since its inputs
  did not change.

Result
------

The third ECO attempt routed round 2's 11 nets with 0 violations. On the
extracted database setup at SS was +17.7 ps and no hold endpoint missed at SS
or FF. The final database holds 62,847 cells with 0.7% SLVT
(``make cells-final``).

``make clock-report`` on the sign-off parasitics failed at both corners:

============================  ===================  ===================
Figure                        SS                   FF
============================  ===================  ===================
``clk`` mean                  494.3 ps             291.4 ps
``axi_clk`` minus ``clk``     -19.2 ps (fail)      -13.3 ps (fail)
P1                            -24.0 to +4.2 ps     -13.1 to +13.5 ps
P7                            -18.1 to +22.3 ps    -17.4 to +16.2 ps
AXI                           -14.9 to +8.1 ps     -9.8 to +7.2 ps
SRAM lead                     85.1 to 108.8 ps     65.5 to 102.3 ps
Hold cells                    1,554
============================  ===================  ===================

The tree stage balanced both clocks to within 2.3 ps on its global route,
and only then made 63 clock cells above late port registers faster, with
limits for P1, P7 and AXI. The AXI group holds 567 of the 569 ``axi_clk``
registers, and no step balanced the two clocks again afterwards. Which swaps
moved ``axi_clk`` was not traced.

The hold cells missed their target of 1,500 by 54. Every header input still
takes two cells, because its miss at FF had a median of 35.1 ps before
repair and one ``HB4xp67`` gives about 38 ps there.

``signoff run --record`` at ef50d84 gave SIGNOFF PASS (27 passed) and wrote
``runs/signoff.csv``: setup +17.7 ps at SS, +223.0 at TT and +296.3 at FF,
hold +17.9, +11.6 and +2.0 ps, cell area 8,864.2 um2 (1.1: 9,081.6), power
132.4 mW at TT (1.1: 133.2) and clock-pin slew 46.8 ps at TT. Scan shift
(16 chains, 10,421 flops) and ``make check-final`` passed.

Excerpts, from the sign-off run at ef50d84 and ``make clock-report`` on its
parasitics (``clock_slow.txt``, ``clock_fast.txt``):

.. code-block:: text

   SIGNOFF PASS tcam_stage: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=8864.2 ... power_mw=132.37 period_ns=1 setup_slack_ns=0.017721 hold_slack_ns=0.001952 ...

   axi_clk - clk             -19.2              10  FAIL      (SS)
   axi_clk - clk             -13.3              10  FAIL      (FF)
   hold cells                 1554

The final layout of this database, drawn by ``scripts/layout_picture.py``
from the DEF that ``signoff`` exported, is ``runs/candidate-1.2-layout.png``
(cells in blue, SRAMs in grey, M7 in orange).

Not run for this database: ``make signoff`` as one command,
``signoff run --release``, the bus plan, the hand-off and the Liberty
comparison.
