Closure: hold
=============

Before
------

The first full pass routed without hold repair. ``signoff run`` at b0a6e65:

.. code-block:: text

    FF: 1,203 of 25,284 endpoints miss hold, worst -147.6 ps
        (u_axi_regs.staging to u_rule_engine.rule_value), 68.6 ns in all
    SS: 1,001 miss, worst -141.9 ps (hdr_in_data[39] into header station 1)

Diagnosis
---------

- **The tree.** It was balanced at SS only: ``axi_clk`` reached its registers
  58 to 63 ps ahead of ``clk`` at FF, and the registers of one clock spread by
  about 90 ps. Every crossing from ``axi_clk`` into the engine, every shift
  path between branches and every port path carried that skew. The tree is
  rebuilt (see the clock-tree record, "Closure: clock tree").
- **No repair.** The route stage skipped the flow's own repair, which routes
  every edit incrementally and placed about 340 hold buffers in 10 minutes.
- **The stall on rule_index[5].** On the first pass's global route,
  ``repair_timing -hold`` stopped gaining at
  ``u_rule_engine.rule_index[5]/D`` (-89.3 ps at FF) while the path had
  516.1 ps of setup slack at SS. A session on that database
  (``report_checks -through`` each load of the driving net) showed why:

  .. code-block:: text

      load u_rule_engine.rule_index[5]$_DFF_P_/D      hold -89.3 ps at FF, setup 516.1 ps at SS
      load _78199_/A   -> rule_valid[211]/D             setup 71.5 ps at SS
      load _77701_/A1  -> s_axi_rdata[5]                setup 1,461.4 ps at SS

  The inverter ``_74808_`` drives all three. The endpoint needs 104 ps more
  at FF (89.3 ps and the 15 ps margin), about twice that at SS. A buffer at the
  inverter's output would take it from the path to ``rule_valid[211]`` too,
  which has 71.5 ps; a buffer at the endpoint's own pin would not, and the
  endpoint has 516 ps. That the resizer weighs the driver's setup slack is
  read from these figures; its code was not read.

Fix
---

- The tree: LVT, and every leaf balanced for both clocks at SS and FF.
- ``flow/global_route_repair.tcl`` (commit 508e2a7 and later), a session of
  its own between the global and the detailed route. It reads the global
  route from the database, so the resizer works on its parasitics without
  routing each edit:

  - ``repair_design`` with a 10% slew and capacitance margin,
  - ``repair_timing -hold -hold_margin 15`` at both corners,
  - delay buffers at the pin of any endpoint that the resizer leaves, while
    the pin's own setup slack at SS stays above three times the hold they add,
  - ``repair_design`` again, legalisation, and a fresh global route.

Trial
-----

On the first pass's placement with the new tree (outside ``make``,
4 threads), the repair session on its global route:

.. code-block:: text

    Global route at slow: worst setup 45.0 ps, 691 hold misses, worst hold -110.6 ps
    Global route at fast: worst setup 295.4 ps, 824 hold misses, worst hold -66.8 ps
    [INFO RSZ-0046] Found 2154 endpoints with hold violations.
        final |       0 |    5857 |            0 |    +1.3% |  15.001 |   0.000 | ...
    [INFO RSZ-0032] Inserted 5857 hold buffers.
    Endpoint hold round 0: 0 delay buffers
    Global route after repair at slow: worst setup 37.9 ps, 0 hold misses, worst hold 0.0 ps
    Global route after repair at fast: worst setup 280.1 ps, 0 hold misses, worst hold 0.0 ps

The global route after the repair had no overflow. ``rule_index[5]`` did not
stand out here: with the new tree the path no longer had the 143 ps of skew
between the clocks.

In the flow
-----------

The route stage of the second pass (clean clone, tree of 34ba939, route stage
at f934f2f, 8 threads), from ``flow/global_route_repair.tcl``:

.. code-block:: text

    Global route at slow: worst setup -14.3 ps, 712 hold misses, worst hold -100.8 ps
    Global route at fast: worst setup 244.5 ps, 840 hold misses, worst hold -68.0 ps
    After setup repair at slow: worst setup 27.5 ps, 713 hold misses, worst hold -100.8 ps
    [INFO RSZ-0046] Found 1302 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 235 hold buffers.
    After hold repair at slow: worst setup 3.7 ps, 0 hold misses, worst hold 0.0 ps
    Endpoint hold round 0: 158 delay buffers
    Endpoint hold round 1: 1 delay buffers
    Global route after repair at slow: worst setup 10.0 ps, 0 hold misses, worst hold 0.0 ps
    Global route after repair at fast: worst setup 272.1 ps, 0 hold misses, worst hold 0.0 ps

- The resizer's hold repair ended at 0.27 ps, not at the 15 ps margin; the
  endpoint buffers took the 159 endpoints left below the margin to it. Why the
  resizer stopped short is not known.
- The session took about 11 minutes; the fresh global route had no overflow
  (M2 36.73%, M3 32.89%, M4 38.82%, M5 22.52%, M6 25.95%, M7 4.00%).
- The detailed route then took 1 h 07 min on 8 threads (34.2 GB peak):
  18,404, 1,726, 787 and 20 violations in the first four iterations, then 1
  to the end. The one left is an M2 spacing between the wire of
  ``columns[2].u_column.slices[4].u_slice.u_sram.write_data[79]`` and that
  SRAM's edge, at (309.515, 151.146) um.

After
-----

``make signoff`` on that database (``signoff run`` at f934f2f):

.. code-block:: text

    hold/func/SS pass 0.022692 ns (at least 0), hdr_in_tenant[0] to stations[1].u_station.tenant_out[0]$_DFF_P_/D
    hold/func/TT pass 0.009371 ns (at least 0), hdr_in_data[25] to stations[1].u_station.data_group[0].data[25]$_DFF_P_/D
    hold/func/FF fail -0.009658 ns (at least 0), u_axi_regs.crossbar[10].select[5]$_DFF_P_/QN to u_crossbar.key_group[1].key_part[82]$_DFF_P_/D; 19 of 25284 endpoints miss, by 0.07085 ns in all
    setup/func/SS pass 0.037614 ns (at least 0)

Hold went from 1,203 endpoints at FF (worst -147.6 ps) and 1,001 at SS to 19
at FF (worst -9.7 ps) and none at SS. On the extracted routes ``axi_clk``
reaches its registers about 25 ps before ``clk`` (clock-tree record), which is
the skew that the remaining AXI-to-crossbar paths see; the 15 ps margin on the
global route did not cover it. These 19 are open.

Next route-stage settings, judged on the third pass's global route
-----------------------------------------------------------------

8b6f1d6 raised the route stage's hold margin to 25 ps and split every net of
more than 32 loads. On the third pass's global route (tree of c6d14f1):

.. code-block:: text

    Global route at slow: worst setup -6.3 ps, 695 hold misses, worst hold -105.2 ps
    [INFO RSZ-0035] Found 349 fanout violations.
    [INFO RSZ-0038] Inserted 681 buffers in 373 nets.
    After design repair at slow: worst setup -204.4 ps, 695 hold misses, worst hold -105.2 ps
    [INFO RSZ-0051] Resized 135 instances: 23 up, 0 up match, 0 down, 112 VT
    After setup repair at slow: worst setup 10.2 ps, 695 hold misses, worst hold -105.2 ps
    [INFO RSZ-0046] Found 8585 endpoints with hold violations.

- The fanout limit buffered 373 nets and cost 198 ps of setup, which the
  setup repair won back with 135 resized cells, 112 of them to a faster Vt.
- At 25 ps the hold repair had 8,585 endpoints to mend, against 1,302 at
  15 ps on the second pass. After about 17 minutes it had not ended, and it was
  stopped so that the session's runs end before landing. Neither setting is
  judged good yet; a narrower fix (the one net of 98 loads, and the 19
  endpoints on the extracted routes by an ECO) is the alternative.


Route stage of the third pass (9a0fb1b)
---------------------------------------

9a0fb1b took the hold margin back to 15 ps and split only nets of more than
64 loads: the second pass's one slew miss, net11826, had 98 loads in a cluster
of 13 by 12 um, and its extracted wire added 140.8 ps behind a driver slew of
112 ps (sign-off's SS timing of that run). From ``make route`` in the third
pass's clone (tree of c6d14f1):

.. code-block:: text

    Global route at slow: worst setup -6.3 ps, 695 hold misses, worst hold -105.2 ps
    [INFO RSZ-0038] Inserted 169 buffers in 119 nets.
    After design repair at slow: worst setup -209.2 ps, 695 hold misses, worst hold -105.2 ps
    [INFO RSZ-0051] Resized 86 instances: 22 up, 0 up match, 0 down, 64 VT
    After setup repair at slow: worst setup 10.7 ps, 695 hold misses, worst hold -105.2 ps
    [INFO RSZ-0046] Found 1319 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5073 hold buffers.
    After hold repair at fast: worst setup 282.0 ps, 0 hold misses, worst hold 0.0 ps
    Global route after repair at slow: worst setup 6.4 ps, 0 hold misses, worst hold 0.0 ps

The limit of 64 cost as much setup before repair as 32 did (-209.2 against
-204.4 ps): the nets of more than 64 loads are the ones on the critical key
paths. The hold endpoints below 15 ps on that global route, grouped by
register name (a query on the database before the repair):

.. code-block:: text

    slow   512 worst   -84.0  hdr_in_data[] -> stations[].u_station.data_group[].data[]/D
    slow    91 worst   -39.1  u_axi_regs.staging[].care[] -> u_rule_engine.rule_care[]/D
    slow    91 worst   -33.9  u_axi_regs.staging[].value[] -> u_rule_engine.rule_value[]/D
    fast   512 worst   -66.9  hdr_in_data[] -> stations[].u_station.data_group[].data[]/D
    fast   384 worst    -8.8  stations[].data[] -> stations[].data[]/D
    fast    96 worst   -66.1  u_axi_regs.staging[].care[] -> u_rule_engine.rule_care[]/D
    fast    96 worst   -63.8  u_axi_regs.staging[].value[] -> u_rule_engine.rule_value[]/D

Most of the 5,073 buffers are on the 512 header inputs. Their input delay of
0 ps at minimum refers to a register near the mean arrival
(``columns[2]...hold_part[3]``, 500.3 ps at SS by the SDC's own measure,
against a mean of 502.9 ps), and the station register that captures
``hdr_in_data[238]`` arrives at 514.7 ps. In the hold check the reference
register's clock path takes the early derate (461.6 ps) and the capturing
one the late derate (553.9 ps), with no common-path credit between an input
delay's reference and the capturing register. That is about 50 ps of the
5% derate on a 500 ps tree, 14 ps of later arrival, 10 ps of uncertainty and
4.3 ps of hold time, against 22.6 ps of path: -84.0 ps. The header's input
delay comes from the interface specification and stays; the buffers are the
price of the derate on the tree's depth.

The detailed route of that database took 53 minutes on 8 threads (peak
33.4 GB) and ended with no violation: 17,651, 1,569, 697, 11, then 0.

ECO on the routed database (flow/eco.tcl)
-----------------------------------------

``make eco`` extracts the routed database with the platform's OpenRCX rules
and via resistances, the same extraction as sign-off's, and reads the
project's SDC afresh, so that each input delay refers to the register nearest
the mean arrival of the routed tree. Its first figures on the second pass's
routed database, against that run's sign-off:

.. code-block:: text

    ECO session   setup SS +37.6 ps; 29 hold misses at FF, worst -11.6 ps, 109.2 ps in all; 114 slew pins
    sign-off      setup SS +37.6 ps; 19 hold misses at FF, worst  -9.7 ps,  70.9 ps in all; 114 slew pins

With both corners loaded the session picks the reference register by its
arrival at both, where sign-off picks it one corner at a time, so the session
reads hold a little worse, which is the safe side.

On the third pass's routed database (route stage of 9a0fb1b):

.. code-block:: text

    Routed at slow: worst setup 20.7 ps, 0 hold misses, worst hold 0.0 ps, 0.0 ps in all
    Routed at fast: worst setup 312.7 ps, 0 hold misses, worst hold 0.0 ps, 0.0 ps in all
    Routed: 25 pins over their slew limit, 0 over their capacitance limit
    [INFO RSZ-0038] Inserted 36 buffers in 27 nets.
    [INFO RSZ-0032] Inserted 144 hold buffers.
    After the edits: 1 pins over their slew limit, 0 over their capacitance limit
    wire18296/A                           320.0  321.0   -1.0 (VIOLATED)

The route stage's hold repair on the global route left no hold miss at either
corner after the detailed route and extraction. The ECO adds 144 hold buffers
for a margin of 10 ps and 36 buffers for slew; the one pin left over the limit
is on estimated wire of a new buffer.

First attempt: only the touched nets routed again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the wires of the 124 touched nets taken off (legalisation with every
unchanged cell locked, then ``global_route -end_incremental``), the detailed
router counted 1,049,094 violations at 30% of its first iteration, printed
8,230 ``checkConnectivity break`` errors and stopped on signal 11.

Second attempt (9bd081b): every signal wire came off, and the detailed
router routed the whole design from the guides, which the incremental global
route had brought up to date for the touched nets. It costs a full detailed
route.

That route took about 60 minutes on 8 threads and ended with no violation
(17,777, 1,409, then 1 and 0). Extracted again at the end of the ECO session:

.. code-block:: text

    After the ECO at slow: worst setup 17.6 ps, 0 hold misses, worst hold 0.0 ps, 0.0 ps in all
    After the ECO at fast: worst setup 311.5 ps, 2 hold misses, worst hold -9.9 ps, -16.1 ps in all
    After the ECO: 0 pins over their slew limit, 0 over their capacitance limit

The slew misses are gone. Two hold endpoints that the first route had above
10 ps fell below 0 in the second route, both from ``axi_clk`` staging
registers into the rule engine's ``clk`` registers at FF:

.. code-block:: text

    u_axi_regs.staging[0].value[0]/CLK (axi_clk)  255.9 ps
      QN, three hold buffers (BUFx2_ASAP7_75t_R), INVx1_ASAP7_75t_R   342.2 ps at D
    u_rule_engine.rule_value[0]/CLK (clk)          300.4 ps
      + 50.0 inter-clock hold uncertainty + 1.7 hold time              352.1 ps required
    slack -9.9 ps

The capturing register's clock arrives 44.5 ps after the launching one at FF.
Routing the whole design again also routes the clock nets again, so the
arrivals move, and the 10 ps margin did not cover the change on these paths.
Every cell on the data path is already RVT, the slowest flavour the flow
uses, so no swap of flavour in place can add the delay; a hold buffer needs
another route.

``make signoff`` on the database of the second attempt (clean clone of the
third pass, flow at 6a74bb9 with the ECO stage of 9bd081b):

.. code-block:: text

    FAIL  lvs          6 of 7 items passed
            fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS
    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.009952 ns (at least 0), u_axi_regs.staging[0].value[0]$_DFF_P_/QN to u_rule_engine.rule_value[0]$_DFF_P_/D; 2 of 25284 endpoints miss, by 0.01543 ns in all
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 95.806 ps (at most 60), columns[0].u_column.slices[1].u_slice.write_bypass$_DFF_P_/CLK; 19 of 10421 pins over
    FAIL  routing      5 of 22 items passed
            fail rules/Corner_Spacing/M3: 3488 ...
            fail rules/Min_Area/M2: 21314 ...
    FAIL  drc          2 of 10 items passed
            fail rule/V1.M2.EN.2: 27011 of 'enclosure of V1 by M2 on one side : 5nm' ...
    figures: ... power_mw=133.2 period_ns=1 setup_slack_ns=0.01758 hold_slack_ns=-0.009952 ...
    SIGNOFF FAIL tcam_stage (not signed off): 21 passed; failed: routing, drc, lvs, electrical; open: slack, clocks, record

The ECO session's own hold figures (2 endpoints, -9.9 ps) match sign-off's.
Slew now passes (its pending row no longer matched), and clock-pin slew at TT
fell from 57 pins at 134.6 ps to 19 at 95.8 ps with the tree of c6d14f1.

The routing, DRC and GDS misses follow from the wires that the ECO session
wrote, not from the router, whose own count ended at 0. Extraction
rewrites every wire of the session's copy of the database: on the route
stage's database, all of 3,001 nets sampled had a different wire after
``extract_parasitics`` (``_00000_``: dbWire length 89 and count 38 before, 38 and 6
after). The second attempt extracted again after its route, before it wrote
the database, so it wrote the rewritten wires; the first attempt had
extracted before its edits, so the router met rewritten wires on every net it
was to keep. The route stage's own database was never extracted in a session
that writes it.

Third attempt (7c6e231): extraction runs in sessions of its own
(flow/eco_extract.tcl) before and after the ECO, which read the database and
write only SPEF. The edit session reads that SPEF, never extracts, and routes
only the nets of new, resized or moved cells.


The third attempt on the third pass's routed database (``make eco`` at
7c6e231): the edits were those of the second attempt (36 slew buffers, 144
hold buffers, 9 resized cells), 380 nets lost their wires, and the detailed
router took 32 minutes 46 seconds on 8 threads (peak 34.8 GB): 809
violations after its first iteration, then 0. The extraction session on the
result:

.. code-block:: text

    5_route.odb at slow: worst setup 20.7 ps, 0 hold misses, worst hold 0.0 ps, 0.0 ps in all
    5_route.odb at fast: worst setup 312.0 ps, 2 hold misses, worst hold -10.0 ps, -14.2 ps in all
    5_route.odb: 0 pins over their slew limit, 0 over their capacitance limit

The same two endpoints miss as after the second attempt, so the full route
of the clock nets was not their cause. The path to
``u_rule_engine.rule_value[0]`` before and after the ECO, at FF:

.. code-block:: text

    routed    staging[0].value[0] SDFHx1_ASAP7_75t_R, QN load 23.5 fF, slew 161.4 ps, clock to QN 82.5 ps
              hold14683 (BUFx2_ASAP7_75t_R) 30.4 ps, INVx1 6.3 ps          slack +23.1 ps
    after     staging[0].value[0] SDFHx2_ASAP7_75t_R, QN load 3.5 fF, clock to QN 42.3 ps
              hold18310, hold14683, hold18311 (BUFx2_ASAP7_75t_R) 38.3 ps, INVx1 5.3 ps   slack -10.0 ps

The slew repair sized the launching register up and took most of its load
off QN, which made the path 40 ps faster; the hold repair then added two
buffers on estimated wires, and the routed wires left the path 20 ps short of
the 10 ps margin. ``rule_value[41]`` is the same case (-4.2 ps). A second
round of the ECO, hold alone on the extracted result, would mend them at the
cost of another route of about 35 minutes; it did not fit before landing.


Fourth attempt: second ECO round (flow/eco2.tcl, 703d059)
---------------------------------------------------------

The second round reads the first round's database (kept as
``5_4_eco1.odb``) with the parasitics extracted from it, so that hold is
judged on routed wires. After its clock edits (see the clock-tree record),
each endpoint below the 10 ps margin gets delay cells (BUFx2_ASAP7_75t_R) at
its own D pin, while the pin's setup slack at SS stays above three times the
hold they add. The resizer's repair commands are not used: with the global
route as the source of estimates, ``repair_design`` stopped on a net that the
routed database has no global route for (RSZ-0074).
Two other ways to estimate the changed nets were tried in the trials and
failed: ``est::estimate_parasitic_net`` on a moved leaf left the timer's slews
unchanged, even after ``sta::delays_invalid`` (and without a prior
``estimate_parasitics`` it stopped on signal 11), and with
``estimate_parasitics -placement`` run before the SPEF was read,
``insert_buffer`` stopped on the mix (EST-0104). The round therefore times a
changed net without wire, as the first round did (EST-0027), which for a
delay cell at its own D pin is close, and leaves the rest to the extraction
after the route.

.. code-block:: text

    First round, extracted at slow: worst setup 20.7 ps, 0 hold misses, worst hold 0.0 ps, 0.0 ps in all
    First round, extracted at fast: worst setup 312.0 ps, 2 hold misses, worst hold -10.0 ps, -14.2 ps in all
    ECO endpoint hold round 0: 12 delay cells
    ECO endpoint hold round 1: 0 delay cells
    ECO: 30 nets to route again

The detailed router took 37 minutes on 8 threads (peak 35.3 GB): 225
violations after its first iteration, then 6, 3 and 0. The extraction
session on the result:

.. code-block:: text

    5_route.odb at slow: worst setup 10.3 ps, 0 hold misses, worst hold 0.0 ps, 0.0 ps in all
    5_route.odb at fast: worst setup 312.5 ps, 0 hold misses, worst hold 0.0 ps, 0.0 ps in all
    5_route.odb: 0 pins over their slew limit, 0 over their capacitance limit

``make signoff`` of the fourth pass (the third pass's clean clone with the
second round, flow at 703d059):

.. code-block:: text

    PASS  slack        36 of 36 items passed
    slack hold/func/FF pass 0.002967 ns (at least 0), s_axi_wdata[16] to u_axi_regs.crossbar[10].select[0]$_DFF_P_/D
    slack hold/func/TT pass 0.008032 ns (at least 0), s_axi_wdata[16] to u_axi_regs.crossbar[10].select[0]$_DFF_P_/D
    slack hold/func/SS pass 0.015044 ns (at least 0), s_axi_wdata[11] to u_axi_regs.crossbar[5].select[3]$_DFF_P_/D
    slack setup/func/SS pass 0.010261 ns (at least 0), columns[1].u_column.slices[0].u_slice.match_bit$_DFF_P_/QN to columns[1].u_column.slices[0].u_slice.u_sram.u_macro/wd_in[229]
    SIGNOFF OPEN tcam_stage (not signed off): 27 passed; open: record

With runs/signoff.csv written by ``signoff run --record`` (77b8902),
``make signoff`` at e827822 gave ``SIGNOFF PASS tcam_stage: 28 passed`` with the
same slack figures, and every own check passed.

Hold is met at every corner and mode. Closed on the fourth attempt: the
second round judged the two endpoints on the extracted wires of the first
round's route, and the delay cells at their own D pins left the wires of the
other paths as they were.

What is left thin:

- The worst hold slack is +3.0 ps at FF, on an AXI input path
  (``s_axi_wdata[16]``), which the ECO did not touch: the route stage's
  repair left it so.
- Setup at SS fell from +20.7 to +10.3 ps, on the path that was already the
  worst: ``columns[1].u_column.slices[0].u_slice.match_bit`` to an SRAM's
  ``wd_in[229]``. The launching register's clock now arrives 10.1 ps later
  (521.2 to 531.3 ps at SS). It hangs on leaf ``clknet_4_2__leaf_clk_regs``,
  whose parent net ``clknet_3_1_0_clk_regs`` also feeds
  ``clkbuf_4_3__f_clk_regs``, one of the four leaf buffers that the round
  moved (see the clock-tree record); that net was routed again to the
  buffer's new place, about 88 um away.
