Release 1.3: the counters ECO
=============================

Release 1.3 adds ``LOOKUP_COUNT`` and ``HIT_COUNT`` to the signed-off 1.2
layout as an ECO (plan, section "Functional ECO: lookup and hit counters").
The 1.2 sources, flow and stage digests are unchanged, and every ECO stage
ran on the 1.2 final database of the fresh clone (flow at b0c6083).

Patch and bench
---------------

The RTL patch adds ``tcam_counters`` and the registered write in the AXI
block, and the bench patch adds the counters to the reference model with ten
new tests (``eco/counters/bench-changes.txt`` lists every changed check). On
the patched copy:

- ``signoff run signoff/tcam_stage_counters.toml --only
  lock,design,bench,mutants,coverage``: PASS on every group. The bench ran its
  12 runs, and the mutants left the three survivors of release 1.2 in
  ``tcam_rule_engine`` (runs record "Bench, mutants and coverage") and none in
  the new logic.
- Sign-off takes at most 12 bench runs, and 1.2 used all 12. The second random
  run (seed 11) gives way to ``+test=counters``, which runs the ten new tests
  one after another.
- Each new test was seen to fail on at least one of 16 broken copies of the
  patched RTL, for example a counter written at *w* + 2, a count that wins
  over the write, or a write performed during the AXI reset.

Register comparison
-------------------

The first version of the patch stage compared the registers of both
syntheses by the structure of their cones. It found 9,668 of 10,421
registers changed, because ABC maps the flat design in one piece and a small
change reshapes gates everywhere, and it was stopped. ``eco/compare.py`` now
simulates both netlists on 65,536 random patterns, with register outputs,
ports and SRAM outputs seeded by their names, and compares next states:

.. code-block:: text

    compare: 105 new, 32 changed, 10389 unchanged registers on 65536 patterns

The 32 changed registers are the read data registers. The 105 new ones are
the 38 ``axi_clk`` write registers, the 64 counter bits, the two count-enable
copies and ``strobe_seen``. Both copies are listed by name (design review E3).

The proof can fail
------------------

``make counters-equiv-fault`` synthesises the patched RTL with
``eco/counters/faults/wrong_enable.patch`` on top, in which
``LOOKUP_COUNT`` counts from the hit copy, and runs ``equiv`` of the clocked
patch database (``4_clock.odb``) against it:

.. code-block:: text

    FAIL  equiv        5 of 6 items passed, 106 s
            fail registers: 32 of 10526 registers' next states differ from the
            synthesised netlist: u_counters.lookup_count[0], ...

Against the right synthesis the same database passed ``equiv`` (6 of 6
items). A first run on ``1_patch.odb``, before the clock stage, failed on the
clocks of the 105 unclocked registers as well, so it showed nothing about the
enable and was repeated on ``4_clock.odb``. A second first attempt stopped in
Yosys, since the clock stage had named each new leaf net after its buffer;
the nets are now named ``..._net``.

Placement, scan and clock
-------------------------

The patch stage added the 105 registers and 584 gates; no gate was swept,
since the read data registers keep their old cones. Placement put the 689
cells on free sites with every start cell locked, and the scan stage put the
new flops on the chains:

=====  ==========  ==========
Chain  Before      After
=====  ==========  ==========
0      656         656
1      657         663
2      657         689
3      657         672
4      657         664
5      656         663
6-14   656 or 657  unchanged
15     569         607
=====  ==========  ==========

The 67 new ``clk`` flops join chains 1 to 5 and the 38 ``axi_clk`` flops
chain 15. No ``clk`` leaf near the counters drives only free-running flops:
of the 16 free-running leaves of ``clk``, 7 qualify, all in the SRAM
columns, and neither free-running ``axi_clk`` leaf qualifies, since both
drive port registers. Every new flop therefore takes one of 8 new leaf
buffers (``BUFx12f_ASAP7_75t_L``, as the tree's own leaves), hung on the
branch above the nearest free-running leaf: four on ``clk`` (15 or 16 flops
each) and four on ``axi_clk`` (9 or 10 each). The ``frozen`` check on the
clocked database passed all 7 items, with 113 changes allowed by ``except``
(the 105 flops and 8 leaf buffers) and ``cells_added`` 697,
``cells_removed``, ``cells_resized`` and ``cells_moved`` 0. The fill that
the patch stage removed does not count as removed cells.

Route
-----

The first route took the 885 changed nets of the clocked database. Its
router stopped in the third pass with DRT-1231 on a pin that it had not
touched (``u_crossbar.key_group[0].key_part[31]`` SE), and the stage's
handler found no pin in the returned error, which names none. The handler
now reads the pins from the session's log.

Each detailed route of this design sweeps the whole die in its first pass,
about 25 minutes, however few the nets. Hold is therefore repaired before
the route, on the release's own extracted parasitics, where the new nets
have none (a net without wire only shortens a hold path). The repair stage
then judges the routed result on its own extraction.

.. code-block:: text

    ECO, before the route at slow: worst setup 9.9 ps, 106 hold misses, worst hold -62.9 ps
    ECO, before the route at fast: worst setup 302.7 ps, 182 hold misses, worst hold -51.6 ps
    ECO, after the hold repair at fast: worst setup 294.4 ps, 0 hold misses
    ECO route: 300 hold cells
    ECO route: 1292 nets to route

The worst miss is at ``u_axi_regs.counter_write_data[26]``, whose D comes
straight from its pin. The resizer reported 188 hold buffers and the stage
counted 300 new cells, as with release 1.2's second ECO round, whose log
reported 1 for 3.

The second route stalled. Its violations fell from 4,985 after the first
pass to 273 after the sixth and then to 268, 266 and 258, all of them
within (80 to 100, 130 to 150) um, where the counters' cells had filled
every gap of the AXI block:

.. code-block:: text

    133 at (80, 140)   83 at (90, 140)   44 at (80, 130)   13 at (90, 130)
    97 Short, 110 Lef58EolKeepOut, 24 Metal, 22 Lef58SpacingEndOfLine, ...

The route was stopped, and the placement now keeps 4 free sites on either
side of every new cell. With that, the place stage moved its cells 3,018 um
in all against 1,575, at most 21.9 um, and the third route started with
3,985 violations after its first pass against 4,985.

The third route passed its first pass with 3,985 violations and its second
with 514 (the stalled route had 1,101 there). In its third pass the router
stopped again with DRT-1231, on the SE pin of
``columns[1].u_column.match_group[3].match_part[25]``, and the handler
removed that net's wires and began the route again from its first pass.
Both DRT-1231 stops were on SE pins of old flops. The scan stage had
connected each new flop to the scan-enable leaf of the nearest old flop, so
every such leaf, with its 32 pins, was routed again. The route was stopped,
and the new flops now take 8 scan-enable leaves of their own (``BUFx4f``, as
the tree's leaves, 13 or 14 flops each), hung on the region net above the
nearest old leaf, so that no old leaf changes.

The fourth route (1,276 nets, f8ecf40) stopped in its third pass with
DRT-1231 on the same SE pin, whose net it had not touched. The handler
removed that net's wires and began again. The second start fell to 539
violations in its fifth pass and stayed at 539 for the remaining 60 passes.
The stage then wrote its database with those violations, and the
extraction gave:

.. code-block:: text

    5_1_eco_route.odb at slow: worst setup -270.3 ps, 27 hold misses, worst hold -39.5 ps
    5_1_eco_route.odb at fast: worst setup 288.7 ps, 38 hold misses, worst hold -31.5 ps
    5_1_eco_route.odb: 22 pins over their slew limit, 0 over their capacitance limit

The violations (402 of them on M2, 253 shorts and 184 end-of-line
keep-outs) lay where the new cells are densest: 350 in the four 10 um bins
at (80 to 100, 130 to 150) um and 75 at (60 to 70, 150 to 170) um. The
router keeps the old nets' wires fixed, and in those bins it found no room
for the new ones.

The worst setup paths run through the new logic and the hold cells that
were placed before the route:

.. code-block:: text

    u_counters.lookup_copy/QN   22.2 fF  259.4 ps slew     (the enable copy's flop)
    ... OR5, OR4, BUF, OR3, OR3, OAI21 ...
    hold14847 (HB4xp67)                  195.8 ps
    u_counters.hit_count[24]/D           slack -270.3 ps at SS
    u_counters.hit_count[8] -> hold15038, hold14769 -> ... -> hold14817 -> s_axi_rdata[8]/D
                                         slack -57.4 ps at SS

That hold repair had timed the new nets with no wire, since the release's
parasitics do not hold them. It saw setup of +9.9 ps and placed 300 hold
cells. Once routed, the same cells stood on paths that had no setup slack
to spare. Of the 22 pins over the slew limit of 320 ps (at worst 451.6 ps),
most lay on nets that hold cells drove over long new wires, such as
``hold14882`` with 450.0 ps at its output.

Fifth route: setup first, the crowded bins routed again
--------------------------------------------------------

The route stage changed in three ways:

- **No hold repair before the route.** The repair stage mends hold and slew
  on the extracted routes, keeping 20 ps of setup slack. That costs a
  second route of the changed nets.
- **Setup of the new logic on placement estimates.** Global-route estimates
  did not serve, in two trials of the stage:
  - In the first, estimates for every net put 2,402 endpoints of the
    signed-off layout below 0 ps of hold at FF. Design repair then stopped
    with RSZ-3006.
  - In the second, the release's parasitics were read after the estimate.
    They replaced it, so the new nets again had no wire (setup +9.9 ps), and
    setup repair stopped with RSZ-0074.
  - On placement estimates, the new logic missed setup at SS by 18.0 ps
    (``u_counters.hit_count[28]``) and the signed-off paths' worst was
    +18.1 ps. With every start cell and start net kept from the resizer,
    one resized gate took the new logic to +22.3 ps.
- **The crowded bins are routed again.** The signal nets of every cell in
  the 10 um bins that hold 8 or more new cells lose their wires. That covers
  12 bins, which held 454 of the fourth route's 539 violations, and 3,411
  nets. The net of the SE pin that stopped the third and fourth routes is
  routed again from the start as well.

.. code-block:: text

    ECO, placement estimates at slow: worst setup -18.0 ps
    ECO, after setup repair at slow: worst setup 18.1 ps
    ECO route: 0 cells added by the setup repair
    ECO: 12 bins of 10 um hold 8 or more new cells
    ECO route: 868 changed nets and 3411 nets in crowded bins to route

The fifth route (3f92339) also stopped in its third pass with DRT-1231, on
the SE pin that had stopped the first route
(``u_crossbar.key_group[0].key_part[31]``). The handler removed that net's
wires and began again. So the earlier reading, that these stops came from
scan-enable leaves that the ECO had changed, does not hold: with leaves of
their own the stops came on the same two pins.

The second start went from 7,922 violations after its first pass to 595,
412 and 235, then stayed at 234 from its fourth pass to its 64th. That is
fewer than the fourth route's 539, and spread wider, at most 20 in one
10 um bin. Many of them lie between nets of the start layout that it had
routed again in the crowded bins, such as the slices' read data, or between
a wire and a new flop's pin. Once extracted:

.. code-block:: text

    5_1_eco_route.odb at slow: worst setup -63.8 ps, 50 hold misses, worst hold -98.2 ps
    5_1_eco_route.odb at fast: worst setup 302.5 ps, 133 hold misses, worst hold -67.6 ps
    5_1_eco_route.odb: 13 pins over their slew limit, 0 over their capacitance limit

The worst setup path starts at the new ``axi_clk`` flop
``u_axi_regs.counter_write_lanes[3]``. That flop is an SDFHx1 driving
24.5 fF (391 ps of slew), and an INVx1 behind it drives 8 loads. The worst
hold misses are the ``counter_write_data`` flops, whose D comes from the
write data pins.

The fifth route's database (``5_1_eco_route.odb`` at 3f92339, exported by
``write_def`` and drawn by ``scripts/layout_picture.py``) is
``runs/counters-route5-layout.png``. Its 705 red cells are those of
``eco_added.txt``, ``eco_clock_added.txt`` and ``eco_scan_added.txt``. Most
of them sit in the channel between the first two SRAM columns of the top
row, beside the AXI block, and along the gap below that row; a few lie along
the middle channel. Cells are blue, SRAMs
grey and M7 orange.

Repair stage
------------

The repair stage works on that extraction. Four of its trials stopped in
the resizer:

- Setup repair without the global router set up ended the session with
  signal 11 in ``grt::GlobalRouter::addDirtyNet``, at its first threshold
  swap.
- With the incremental global route started, design repair stopped with
  RSZ-0074 on ``net7457``, as in release 1.2's second ECO round.
- Hold repair stopped with RSZ-3009 and RSZ-3017, and placed no buffer. The
  cause was the route stage's dont-touch marks, which the database keeps.
  The stage now clears them.

The stage now runs in this order:

1. Hold, with setup slack of 20 ps kept.
2. Slew. The new drivers of nets that miss the limit take the next stronger
   cell of their kind. A start driver's net gets a buffer beside the
   driver.
3. Setup, by sizing new cells only, where a path still misses at SS.

Then it routes again:

- the changed nets;
- the nets of the 10 um bins that hold 8 or more of its new cells;
- every net that a violation of the route stage names, or that belongs to
  a cell that one names;
- the net of each pin on which the route stage stopped with DRT-1231.

.. code-block:: text

    ECO, after hold repair at slow: worst setup -63.8 ps, 0 hold misses
    ECO, after hold repair at fast: worst setup 286.0 ps, 0 hold misses
    ECO slew: u_axi_regs.counter_write_data[16]$_DFF_P_ SDFHx1_ASAP7_75t_R -> SDFHx2_ASAP7_75t_R
    ECO slew: u_axi_regs.counter_write_lanes[3]$_DFF_P_ SDFHx1_ASAP7_75t_R -> SDFHx2_ASAP7_75t_R
    ECO slew: eco_counters_47 AND5x1_ASAP7_75t_R -> AND5x2_ASAP7_75t_R
    ECO slew: start driver stations[2].u_station.data_group[7].data[1]$_DFF_P_, a buffer on _05098_
    ECO, after the repair at slow: worst setup 11.7 ps, 0 hold misses, worst hold 0.0 ps
    ECO, after the repair at fast: worst setup 286.0 ps, 0 hold misses, worst hold 0.0 ps
    ECO, after the repair: 0 pins over their slew limit, 0 over their capacitance limit
    ECO repair: 242 cells added

The stronger ``counter_write_lanes[3]`` took setup from -63.8 to +11.7 ps,
so the setup repair did not run. The 242 cells bring the ECO to 947 cells
added, against the goal of 1,500:

- the patch's 689 cells;
- 8 clock leaf buffers;
- 8 scan-enable leaf buffers;
- the 242 cells of this stage.

``frozen`` on the clocked database with the scan-enable leaves
(``signoff run signoff/tcam_stage_counters.toml --only frozen`` on
``4_clock.odb``, f8ecf40 content) passed 7 of 7 items with
``cells_added`` 705 and ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0.

The stage's route (62cf11b) took 483 changed nets, 3,426 nets in crowded
bins and 670 nets that the fifth route's violations named. It ended with no
violation after 6 passes:

.. code-block:: text

    8723, 352, 178, 1, 1, 0 violations

This is the first ECO route without a violation. The fill's placement check
then failed, so the stage wrote no database:

.. code-block:: text

    [WARNING DPL-0005] Overlap check failed (1).
    [WARNING DPL-0011] Padding check failed (1).
    [WARNING DPL-0010] Blocked layers check failed (1).
    [ERROR DPL-0033] detailed placement checks failed.

The slew step had made three new cells stronger: two SDFHx1 became SDFHx2,
and an AND5x1 became AND5x2. Those cells were not legalised, since only the
added cells were, and they are the likely place of the overlap. The check
does not name the cell. At 1b54974 the stage legalises them with the added
cells and routes their nets again.

At 1b54974 (run at bd4ee26 content) the stage gave the same figures before
its route, and its route ended with no violation after 5 passes in 34
minutes:

.. code-block:: text

    9013, 392, 210, 3, 0 violations

The fill's placement check passed and the stage wrote its database. The
overlap of 62cf11b did not recur, which supports the reading above.

Sign-off of the repair stage's layout
-------------------------------------

``make counters-final`` and then ``make counters-signoff`` ran on that
database. ``signoff run`` gave SIGNOFF FAIL on one check, ``electrical``
(10 of 13 items), and every other check passed:

.. code-block:: text

    fail slew/func/SS: 7 pins over; worst stations[2].u_station.data_group[7].data[61]$_DFF_P_/SI 0.3309 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: s_axi_awvalid, s_axi_wvalid

The own checks of that run all passed (scan shift, reset simulation,
floorplan check, SLVT share, clock report at SS and FF, bus plan), on a
layout that the fix stage below then changed.

The two causes:

- ``port_buffers``: the patch's ``eco_port_net`` takes the output of a
  port's buffer only if that buffer is a ``BUF`` cell. The port buffers of
  ``s_axi_awvalid`` and ``s_axi_wvalid`` are ``HB4xp67`` hold cells, so the
  new NAND2 ``eco_counters_15`` that ANDs them for the counter write was
  joined to the two port nets.
- Slew at SS: the 7 pins lie on 3 nets of start drivers, two station data
  flops and one gate. The repair stage's route took them again in the
  crowded bins, and their new wires are longer. The repair stage had
  measured slew on the fifth route's extraction, before its own route.

Fix stage
---------

The fix stage (``eco/fix.tcl``, ``make counters-fix``) runs after the
repair stage, on its database and a fresh extraction of it:

1. A new cell other than a buffer on an input port's net moves to the
   output of the port's buffer. New buffers there stay, such as the hold
   cell ``hold14929`` that the repair stage put at ``hdr_in_data[0]``, on
   which the stage's first trial stopped.
2. Each net that misses the 320 ps limit, or comes within 10 ps of it, gets
   a ``BUFx4f`` beside its driver. The margin covers the change of the wire
   at the buffer, which only the next extraction measures.
3. The stage stops if a fix worsens setup or adds a hold miss, then routes
   the changed nets and fills.

.. code-block:: text

    ECO fix: eco_counters_15/A moves from port s_axi_awvalid to net14263, the output of hold14265 (HB4xp67_ASAP7_75t_R)
    ECO fix: eco_counters_15/B moves from port s_axi_wvalid to net14191, the output of hold14193 (HB4xp67_ASAP7_75t_R)
    ECO fix: a buffer on _04415_, beside its driver stations\[2\].u_station.data_group\[7\].data\[38\]$_DFF_P_ (start cell)
    ECO fix: a buffer on station_data[917], beside its driver _44900_ (start cell)
    ECO fix: a buffer on _06728_, beside its driver stations\[1\].u_station.data_group\[7\].data\[14\]$_DFF_P_ (start cell)
    ECO fix: a buffer on eco_counters_net_48, beside its driver eco_counters_47 (new cell)
    ECO fix: 4 cells added
    ECO fix: 12 changed nets to route again

The fourth buffered net, driven by the new AND5 ``eco_counters_47``, was at
318.1 ps, within the margin. The route of the 12 nets ended with no violation after 4 passes (85, 5, 1,
0). The stage's session put one hold path at FF at -2.5 ps before any fix
(``s_axi_wdata[26]`` to ``u_axi_regs.counter_write_data[26]``), where
sign-off's worst hold at FF on the same layout was +6.8 ps. The session,
sign-off and ``make counters-paths`` (+0.7 ps on the final layout, where
the ``--release`` run's hold report gives +7.0 ps) take this input port's
arrival from different reference registers. The stage therefore judges its
fixes against its own figures before them, and leaves the verdict to
sign-off.

The fix stage's guards fail on bad inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make counters-fix-guards`` runs the fix stage on the repair stage's
database and parasitics three times, each with one bad input, in flow
variants of its own under ``build/eco/fix-guards``. The stage must stop with
its guard's message:

- ``port``: a copy of the start database in which the buffer of
  ``s_axi_awvalid`` (``hold14265``) has another name
  (``eco/fix_guards.tcl``). The port then seems to drive the new NAND2 with
  no buffer of the start layout.
- ``resized``: a copy of the start database in which that buffer is an
  ``HB3xp67``. The repaired layout's ``HB4xp67`` then seems to be a resized
  start cell.
- ``timing``: constraints that add a hold uncertainty of 127 ps at the clock
  pin of ``u_counters.hit_copy`` (``eco/fix_guards.sdc``). The stage's slew
  buffer on ``eco_counters_net_48`` moves the earliest arrival at that
  register's D pin from 462.5 to 387.2 ps at FF. With the uncertainty the
  path goes from +37.5 to -37.6 ps, and the hold misses that the stage
  counts at FF go from 2 to 3.

On the repair stage's layout of 1b54974, at fb5a015:

.. code-block:: text

    PASS: the fix stage stopped on the bad input port: Error: fix.tcl, 74 ECO fix: port s_axi_awvalid drives new cells and no buffer of the start layout
    PASS: the fix stage stopped on the bad input resized: Error: fix.tcl, 140 ECO fix: cells of the signed-off layout were resized: hold14265
    PASS: the fix stage stopped on the bad input timing: Error: fix.tcl, 134 ECO fix: the fixes worsened timing at fast: setup 273.803101 to 273.803101 ps, hold misses 2 to 3

The target's own comparison was seen to fail once: with
``FIX_GUARD_MESSAGES="port='a message that the stage does not print'"`` it
printed ``FAIL: the fix stage stopped on the bad input port without the
message ...`` and make stopped with an error.

The figures of the ``timing`` case come from a copy of the fix stage, kept
outside the project, that reported the path and the miss counts before and
after the buffers. The first form of that input was a ``set_min_delay``
bound, on the path through ``eco_counters_43/B`` and then on the D pin. It
did not stop the stage, which went on to route. A query to the D pin gave
-40.6 ps after the buffer, but the stage's hold query, ``hold_ends`` in
``flow/timing.tcl``, did not list the pin. The project's constraints have no
such bound, so the stage's figures on the real inputs are not affected. The
weakness is listed in the README.

Sign-off of the finished layout
-------------------------------

``SIGNOFF_ARGS=--record make counters-signoff`` (the fix stage at 1f49449,
``eco/fix.tcl`` unchanged since) gave SIGNOFF PASS, 29 passed, with
``lock`` included and ``record`` written, not compared. It wrote the 18
``tcam_stage_counters`` rows of ``runs/signoff.csv`` and kept release 1.2's
rows.

.. code-block:: text

    Setup SS / TT / FF   +13.1 / +189.0 / +266.3 ps (func); shift +1,913.1 ps or more
    Hold SS / TT / FF    +21.0 / +13.2 / +5.4 ps, in both modes (at FF on station data paths from P6 to P7)
    Port registers       within 26.3 ps of the mean (clk, at most 50) and 20.1 ps (axi_clk, at most 100)
    Clock-pin slew TT    46.8 ps (at most 60)
    IR drop              VDD 1.25%, VSS 1.05% (at most 2%)
    Power TT             132.6 mW on the bench workload
    Cells                63,729 placed, 8,978.0 um2 of cells
    frozen, goals        cells_added 951, removed 0, resized 0, moved 0; nets_rerouted 5,115
    DRC, router          0 and 0
    Mutants              96.7% (all), 90% (control)

Of the 951 added cells, 689 are the patch's, 8 clock leaf buffers, 8
scan-enable leaf buffers, 242 the repair stage's (239 hold cells from the
resizer, 2 endpoint hold cells and 1 slew buffer) and 4 the fix stage's
buffers. The final database has 1,726 ``HB4xp67`` cells: release 1.2's
1,485 and the ECO's 241.

105 of the repair stage's hold cells sit between an input pin and its old
port buffer: 68 on ``hdr_in_data``, 30 on ``s_axi_wdata``, 3 on
``s_axi_wstrb``, 1 on ``s_axi_rready`` and 3 on ``scan_in`` (counted on the
final database, new cells on each input port's net). The ``s_axi_wdata``
and ``s_axi_wstrb`` ones lie on the new paths into the write registers. The
``hdr_in_data`` ones lie on release 1.2's paths into P1. The repair stage
repairs hold to a margin of 5 ps at every endpoint (``eco_repair_hold``),
and release 1.2's thinnest P1 paths lie below it. Hold at FF from five of
these pins, timed at FF alone with the project SDC and each layout's
sign-off parasitics (``make counters-port-hold``, ``eco/port_hold.tcl``):

.. code-block:: text

    pin                release 1.2   release 1.3   endpoint
    hdr_in_data[0]        +6.5 ps      +46.3 ps    stations[1].u_station.data_group[0].data[0]
    hdr_in_data[104]      +3.8 ps      +40.5 ps    stations[1].u_station.data_group[1].data[40]
    hdr_in_data[113]      +3.8 ps      +45.6 ps    stations[1].u_station.data_group[1].data[49]
    hdr_in_data[210]      +6.0 ps      +43.6 ps    stations[1].u_station.data_group[3].data[18]
    hdr_in_data[239]      +4.6 ps      +42.8 ps    stations[1].u_station.data_group[3].data[47]
    hdr_in_data[1]       +24.0 ps      +23.2 ps    no new cell

Release 1.2 passed sign-off without these cells, so sign-off does not need
them. They move the Liberty arcs of those pins by about 100 ps (integration
notes, section Release 1.3). A repair stage that keeps the margin for the
paths of the new logic and repairs release 1.2's own paths only below 0 ps
would leave them out; it would run the repair stage and every later stage
again.

The worst paths through the new logic (``make counters-paths``, on the
sign-off parasitics of that run):

.. code-block:: text

    Setup at SS
    into the counters              26.5 ps  u_counters.lookup_copy$_DFF_P_/QN -> u_counters.hit_count[29]$_SDFF_PN0_/D
    into the write registers      291.6 ps  u_core_reset.reset_n_out$_DFF_P_/QN -> u_axi_regs.counter_write_hit$_SDFF_PN0_/D
    counters to read data         252.2 ps  u_counters.lookup_count[20]$_SDFF_PN0_/QN -> u_axi_regs.s_axi_rdata[20]$_SDFF_PN0_/D
    write registers onward         81.2 ps  u_axi_regs.counter_write_lanes[3]$_DFF_P_/QN -> u_counters.hit_count[28]$_SDFF_PN0_/D
    Hold at FF
    into the counters               7.5 ps  u_axi_regs.counter_write_data[1]$_DFF_P_/QN -> u_counters.lookup_count[1]$_SDFF_PN0_/D
    into the write registers        0.7 ps  s_axi_wdata[26] -> u_axi_regs.counter_write_data[26]$_DFF_P_/D
    counters to read data          44.1 ps  u_counters.lookup_count[23]$_SDFF_PN0_/QN -> u_axi_regs.s_axi_rdata[23]$_SDFF_PN0_/D
    write registers onward          7.5 ps  u_axi_regs.counter_write_data[1]$_DFF_P_/QN -> u_counters.lookup_count[1]$_SDFF_PN0_/D

The first run of ``make counters-paths`` printed each slack 10^12 times too
large, since it converted a figure that was already in picoseconds; b3bd192
mends that, and the figures above come from the mended script.

``signoff run signoff/tcam_stage_counters.toml --release`` on the same
database then gave SIGNOFF PASS, 30 passed, with ``lock`` and ``record``
included: the run's figures lie within 2% of the rows that the ``--record``
run wrote. ``signoff run signoff/tcam_stage.toml --release`` on release 1.2's
database, with both sets of rows in the file, gave SIGNOFF PASS (29 passed,
``record`` included), so one record file serves both configurations.

Fresh-clone ``make signoff``
----------------------------

``make signoff`` in a clone with a ``build/`` folder of its own built every
stage of release 1.2 and of the ECO from committed files, and signed off both
configurations. It was started at d0842d8. The end of a session stopped it in
release 1.2's first ECO round, after the route stage. The same command,
at ef3ddd4, then went on from the stage stamps. The commits in between change
documents and report recipes only; every stage digest is the same at both.

=================================  ===========  ======================================
Step                               Time (s)     Result
=================================  ===========  ======================================
1.2 flow, synthesis to route       about 6,700  PASS at d0842d8 (time from the stamps)
1.2 flow, ECO rounds and final     5,615        PASS
1.2 sign-off run                   1,528        SIGNOFF PASS, 28 passed
1.2 own checks (7)                 438          all passed: scan shift 192 s, bus plan
                                                107 s, clock report 63 and 61 s
ECO flow, sources to final         10,480       PASS
ECO sign-off run                   1,318        SIGNOFF PASS, 29 passed
ECO own checks (7)                 399          all passed: scan shift 177 s, bus plan
                                                102 s, clock report 56 and 52 s
=================================  ===========  ======================================

The release 1.2 sign-off gave the signed-off figures again: setup +9.9 ps at
SS, hold +2.4 ps at FF, 57,010 synthesized cells, 132.37 mW.

Release 1.2's tree and route databases (``4_cts.odb``, ``5_2_route.odb``,
the filled route), the first ECO round's database, and the final
``5_route.odb``, ``6_final.odb``, ``6_final.v`` and ``6_final.def`` are
byte-identical to the signed-off build's. The GDS differs only in the dates
of its library and structure records, and ``6_final.spef`` only in its
``*DATE`` line.

The ECO's patch, placement, scan, clock and route databases are
byte-identical too; the route's SPEF differs only in its ``*DATE`` line. The
repair stage's database differs in its bytes, but the DEF written from it is
byte-identical to the one written from the signed-off build's. The fix and
final stages' databases differ in their bytes too. The final DEF
and Verilog netlist are byte-identical to the signed-off build's, and the
final SPEF and GDS differ only in their dates. The ECO's sign-off gave the
signed-off figures again: setup +13.1 ps at SS, hold +5.4 ps at FF, 951 cells
added, none removed, resized or moved, 5,115 nets routed again, 132.57 mW.

The layout picture, ``runs/release-1.3-layout.png``, shows the final
database with the 951 added cells in red (the final stage's DEF, drawn by
``scripts/layout_picture.py``).
