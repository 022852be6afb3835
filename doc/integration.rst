Integration notes for tcam_stage
================================

``tcam_stage`` is the ternary match unit of one stage of the switch pipeline.
It samples a 512-bit header vector on its west edge, builds a 96-bit key from
12 header bytes, looks up the rule table in sixteen ``fakeram7_64x256`` SRAMs,
and seven cycles later returns hit and rule index on its east edge, beside the
same header. A host writes rules and configuration over AXI4-Lite. The block
is hardened flat in ASAP7 at 1.0 GHz.

The die holds 48 copies, one in each of the twelve stages of the four
pipelines. The outline is a 2:1 rectangle that fits the stage pitch. It was
set from the synthesized area at 52% utilization and is fixed at RTL freeze
(commit c08c66c, run record "RTL freeze").

=====================  ======================
Size                   At 16 slices
=====================  ======================
Die                    359.64 x 179.82 um
Core                   357.48 x 177.66 um
SRAMs                  16 (262,144 bits)
Cells after placement  57,509
Flops after placement  10,421
=====================  ======================

The counts come from the placement of the frozen RTL (run record "Per-slice
copy of the rule index", section Kept copies). The clock tree and the
repairs add to them.

The ports and registers are specified in "Interface of tcam_stage". The
implementation, floorplan and budgets are in "Plan of tcam_stage".


Release 1.4: statistics counters and host port
----------------------------------------------

No port is added, removed or renamed, and the pins, their order and the
outline are those of release 1.2. Against release 1.2 the AXI4-Lite map has
two more registers, from release 1.3.

===========  ==============  ======  =================  ===============================================
Address      Name            Access  Reset              Counts
===========  ==============  ======  =================  ===============================================
0x010        LOOKUP_COUNT    RW      0 (core reset)     results that left with ``hdr_out_valid``, modulo 2^32
0x014        HIT_COUNT       RW      0 (core reset)     those of them with ``res_hit`` at 1, modulo 2^32
===========  ==============  ======  =================  ===============================================

Against release 1.3 the host port changes in two ways ("Interface of
tcam_stage", sections Ports, Statistics counters and Host reset):

- ``s_axi_bvalid`` and ``s_axi_rvalid`` are ANDed with ``axi_rst_n`` inside
  the block, so they fall as soon as the pin is low, as AMBA AXI4 section
  A3.1.2 asks. The path from ``axi_rst_n`` to these two outputs is a
  combinational path of the block, timed against ``axi_clk`` with the port
  delays of the Constraints section.
- A counter write with a ``WSTRB`` bit at 1 that is handshaked while the core
  is in reset responds SLVERR and has no effect.

Release 1.4 is a new run of the flow from the RTL, not an ECO, so every cell
of the layout can differ from release 1.3's, and so can the Liberty arcs.
The hand-off views and figures below are release 1.4's, from its signed-off
layout (section Figures of release 1.4).


Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the flow's
final database and GDS. It fails when a view is missing or empty, or when a
tool stops on an error. The Liberty views and the netlist describe the
``func`` mode, and the constraints cover both modes.

=========================  =========================================================
File                       Made from
=========================  =========================================================
tcam_stage.gds             a copy of the final GDS, SRAMs included
tcam_stage.lef             ``write_abstract_lef -bloat_occupied_layers`` on the final
                           database, with each pin on its own layer, ``VDD`` and
                           ``VSS`` on M9 and obstructions on M1 to M9
tcam_stage.v               ``write_verilog`` of the final database, without taps,
                           fill and decap cells
tcam_stage_slow.spef       parasitics of the final layout for SS
tcam_stage_fast.spef       parasitics of the final layout for FF
tcam_stage_slow.lib        ``write_timing_model`` at SS (0.63 V, 100 C) with the SS
                           libraries and ``tcam_stage_slow.spef``
tcam_stage_fast.lib        ``write_timing_model`` at FF (0.77 V, 25 C) with the FF
                           libraries and ``tcam_stage_fast.spef``
tcam_stage_slow.func.sdc   the functional constraints, with the port delays resolved
                           for the final layout at SS
tcam_stage_fast.func.sdc   the functional constraints resolved at FF
tcam_stage_slow.shift.sdc  the scan shift constraints resolved at SS
tcam_stage_fast.shift.sdc  the scan shift constraints resolved at FF
=========================  =========================================================

- The SPEF files are those of the sign-off run when they are newer than the
  database. Otherwise the layout is extracted with the platform's OpenRCX
  rules, and a database without routed nets stops the target. ASAP7 has one
  set of rules, so both files hold the same parasitics and the corners differ
  in their cell libraries only.
- The LEF is checked against the database. It has 1,188 pins, which are the
  1,186 signal ports, ``VDD`` and ``VSS``. Signal pins must lie on M7 or below
  and supply pins on M8 or M9.
- Each Liberty file is written in an OpenROAD session that loads its own
  corner alone. With both corners loaded, the fast view would get the slow
  clock-to-output delay and hide hold misses in the chip.
- The Liberty files are written from ``constraints/tcam_stage.model.sdc``,
  which has the two clocks, propagated, and ``scan_en`` at 0. It has no
  driving cell, because ``write_timing_model`` would count the clock pins'
  driver into every arc.
- The arcs count from the block's clock pins, so they include the clock
  insertion delay. Setup values are therefore negative and hold values
  positive.
- The arcs are nominal at their corner. ``write_timing_model`` ignores clock
  uncertainty and timing derates, and a model written with the 5% derates and
  the 30 ps and 10 ps of uncertainty was identical to one written without
  them. The chip must apply its own OCV and uncertainty to the block's arcs.
- Setup and hold are single values measured with an ideal edge at the pin, so
  they are estimates for the slew that the chip drives.
- The abstract has no antenna values, and none can be written: the ASAP7
  kit defines no antenna rules, its cell and SRAM LEFs carry no antenna
  areas, and ``signoff`` reports its antenna check as not applicable for the
  kit. A chip flow that adds antenna rules must check the merged GDS with the
  block flat in it. Each signal pin meets one buffer inside the block, which
  ``signoff``'s port-buffer check confirms on the final database, so an input
  pin sees one buffer's gate and an output pin one buffer's diffusion.

The bus plan (stations, layers and repeaters of the header, key, SRAM
read-data and write-data buses, with the worst routed setup slack per station
at SS) is written into the documents by ``make bus-plan``.

``make handoff`` ran on release 1.4's final database, with the SPEF files of
its ``--record`` sign-off run (flow at 1fdb797), in about 9 minutes beside
that run, most of it in the eight sessions that write and check the
constraints. The LEF has 1,188 pins.
Nothing else was run on the views apart from the constraints check below: no
chip was timed or placed with them, and the GDS was not read back apart from
the sign-off run's own checks on the flow's GDS.

Liberty model against the flat layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make liberty-compare`` times ten input and eight output arcs at SS twice,
through ``tcam_stage_slow.lib`` and through the flat layout with its SPEF,
with the clocks at the pins, no uncertainty or derate, 20 ps of input slew
and the functional loads. On release 1.4's views (the figures are estimates
for one slew and one load):

.. code-block:: text

    port             clock    arc (ps at SS)           model      flat model-flat
    hdr_in_data[0]   clk      setup                   -113.9    -111.6      -2.3
    hdr_in_data[0]   clk      hold                     198.2     194.2       4.0
    hdr_in_data[511] clk      setup                   -215.0    -212.7      -2.3
    hdr_in_data[511] clk      hold                     280.1     276.1       4.0
    hdr_in_valid     clk      setup                    -23.8     -19.2      -4.6
    hdr_in_valid     clk      hold                     314.6     312.4       2.2
    s_axi_wdata[0]   axi_clk  setup                    -92.5     -93.0       0.5
    s_axi_wdata[0]   axi_clk  hold                     241.2     241.2       0.0
    s_axi_awaddr[5]  axi_clk  setup                    177.8     178.0      -0.2
    s_axi_awaddr[5]  axi_clk  hold                     260.7     260.5       0.2
    res_index[0]     clk      clock_to_output_max      595.7     600.5      -4.8
    res_index[0]     clk      clock_to_output_min      589.5     561.9      27.6
    res_hit          clk      clock_to_output_max      575.8     579.9      -4.1
    res_hit          clk      clock_to_output_min      569.7     541.2      28.5
    hdr_out_data[0]  clk      clock_to_output_max      629.2     632.3      -3.1
    hdr_out_data[0]  clk      clock_to_output_min      623.6     599.7      23.9
    s_axi_rdata[0]   axi_clk  clock_to_output_max      729.5     735.3      -5.8
    s_axi_rdata[0]   axi_clk  clock_to_output_min      722.6     703.4      19.2

- Setup, hold and the latest clock-to-output agree with the flat timing
  within 5.8 ps. The model's setup is up to 4.6 ps smaller and its latest
  clock-to-output up to 5.8 ps earlier, so a chip timed with it should keep
  6 ps of setup margin at the block's pins.
- The model's earliest clock-to-output is 19.2 to 28.5 ps later than the flat
  one. A chip's hold check on paths from the block's outputs reads that much
  better with the model than flat, so such paths need 29 ps more hold margin
  at the chip, or a flat check.


Constraints
~~~~~~~~~~~

Our constraints in ``constraints/`` count each port delay from the clock's
mean arrival at the block's registers. They take that arrival from a Tcl
procedure of the sign-off installation while they are read. It picks the
register nearest the mean and passes its clock pin to ``set_input_delay`` and
``set_output_delay`` as ``-reference_pin``. The chip can't load that procedure,
and the arrival belongs to one layout at one corner. ``make handoff`` therefore
writes one SDC file for each mode and corner, with the port delays as plain
numbers.

- Each file is written in an OpenROAD session that loads one corner alone, the
  final database and that corner's SPEF from the table above. With both
  corners loaded the arrivals would mix. The session reads the project SDC as
  sign-off reads it, with every clock propagated, and takes the early and late
  arrival at the chosen register.
- OpenSTA counts every setup check from the late arrival at a reference pin
  and every hold check from the early one, on outputs too. A ``-max`` delay
  therefore moves by the late arrival and a ``-min`` delay by the early one,
  added on inputs and subtracted on outputs.
- Everything else is kept line for line: clocks, uncertainty, case analysis,
  derates, driving cells, loads and comments. Each file sets its clocks
  propagated, because the numbers hold only with the block's own tree timed.
  A comment above each clock's first port delay names the register and its
  two arrivals.
- The files source nothing and name no path.
- ASAP7's clock gates have a condition on their falling arc from ``CLK`` to
  ``GCLK``. With ``scan_en`` at 1 OpenSTA then disables the gate's arc
  altogether, so the gated registers lose their clock in ``shift``. The
  sessions read a copy of the sequential libraries without that condition, as
  sign-off does, and both modes therefore see the same registers.

The registers and arrivals in the files of release 1.4's views are the same
in both modes:

===========  ======  ========================================================  ========  ========
Clock        Corner  Register nearest the mean                                 Early     Late
===========  ======  ========================================================  ========  ========
``clk``      SS      ``columns[2].u_column.slices[2].u_slice.index_copy[4]``   441.8 ps  510.3 ps
``axi_clk``  SS      ``u_axi_regs.staging[7].value[0]``                        434.3 ps  505.8 ps
``clk``      FF      ``columns[0].u_column.slices[3].u_slice.hold_group[3]``   263.5 ps  306.1 ps
                     ``.hold_part[27]``
``axi_clk``  FF      ``u_axi_regs.staging[1].value[7]``                        267.0 ps  307.1 ps
===========  ======  ========================================================  ========  ========

``make handoff`` then checks each file against the project SDC. At each mode
and corner it times the flat database twice, once with each SDC, and compares
the worst setup and hold slack of the paths from the inputs (``hdr_in_*``,
``s_axi_*``, ``rst_n``, ``axi_rst_n``, ``scan_in*``) and to the outputs
(``hdr_out_*``, ``res_*``, ``s_axi_*``, ``scan_out*``), group by group. The
target fails when two slacks differ by more than 0.1 ps, when a report is
missing or ends early, or when a report line can't be read. The table is
written to ``sdc_check/compare.txt`` in the hand-off folder, and
``make handoff-sdc-check`` compares the reports again.

On release 1.4's final database and SPEF files every port group had paths in
both modes, and the two SDCs agreed as follows:

=====  ======  ===============  ==================
Mode   Corner  Slacks compared  Largest difference
=====  ======  ===============  ==================
func   SS      18               0.001 ps
func   FF      18               0.001 ps
shift  SS      18               0.001 ps
shift  FF      18               0.000 ps
=====  ======  ===============  ==================

On release 1.3's views we also ran the check on a copy of ``tcam_stage_slow.func.sdc`` in which the
``-max`` delay of ``hdr_in_*`` was 20 ps larger. It failed on the setup slack
of ``hdr_in``, 20.000 ps apart, and the other 17 slacks agreed.

The chip must still apply its own view of the clocks and the neighbours:

- The port delays count from the clock's edge at the block's ``clk`` and
  ``axi_clk`` pins, with the block's tree behind them. The chip brings its own
  clock sources to those pins, with its source latency and tree skew, and its
  own uncertainty. Our ``create_clock`` lines, the 30 ps and 10 ps of
  uncertainty and the 40 ps allowed between the two clock pins are the
  block's assumptions, which the chip replaces with its own.
- The driving cell and the loads stand for the neighbours, and a chip timed
  flat replaces them with its own nets.
- Each file is for its corner alone. The insertion delay at FF is about 200 ps
  shorter than at SS, so a file used at the other corner moves every port
  delay by that much.
- The numbers hold for this layout only. When the block is placed, routed or
  extracted again, or an ECO touches its clock tree, ``make handoff`` must
  write the files again from the new database and parasitics.


Clocks
------

==============  ========================  ==========================================
Clock           Frequency                 At the pins
==============  ========================  ==========================================
``clk``         1.0 GHz                   core clock of the switch
``axi_clk``     500 MHz                   ``clk`` divided by 2, rising with every
                                          other rising edge of ``clk``
both            200 MHz in ``shift``      both clocks run at the shift rate
==============  ========================  ==========================================

- The crossings between ``clk`` and ``axi_clk`` inside the block are
  synchronous and have no synchronizer. The skew between the ``clk`` and
  ``axi_clk`` pins must therefore stay within 40 ps at each corner, in both
  directions. The block's constraints allow for that skew and no more.
- The AXI ports are timed against ``axi_clk``, so the host interconnect must
  run on ``axi_clk`` or on a ``clk`` phase aligned with it.
- The port budgets count from the mean clock arrival at the block's port
  registers, which are held within 30 ps of that mean. The chip's clock tree
  must balance the block's clock insertion delay against the neighbours'
  registers. In the sign-off run of release 1.4 (extracted parasitics) the
  mean insertion delay at the registers is:

  ===========  ========  ========  ========
  Clock        SS        TT        FF
  ===========  ========  ========  ========
  ``clk``      476.1 ps  351.9 ps  284.8 ps
  ``axi_clk``  470.0 ps  352.6 ps  287.1 ps
  ===========  ========  ========  ========

  Port registers lie within 26.1 ps of their clock's mean at every corner
  (sign-off's ``clocks`` check at SS, TT and FF). The project's clock
  report, whose limit is 30 ps, puts them at -21.1 to +25.5 ps at SS and
  -8.8 to +26.1 ps at FF, the latest being ``u_axi_regs.command_request``.


Resets
------

``rst_n`` (core) and ``axi_rst_n`` (host) are active low. Each passes through
a two-flop synchronizer clocked by its domain inside the block, and all logic
resets synchronously from it. Both pins are timed against the clock of their
domain with 500 ps outside the block.

=============  ======================  =========================================
Reset          Minimum length (low)    Effect
=============  ======================  =========================================
``rst_n``      8 ``clk`` cycles        clears the pipeline and the rule engine
                                       and disables all rules
``axi_rst_n``  4 ``axi_clk`` cycles    returns the AXI registers to their
                                       defaults while the core runs on
=============  ======================  =========================================

- Both clocks must run while either reset is asserted.
- Each reset acts two edges of its clock after the pin falls and ends two
  edges after it rises.
- Either reset may be asserted alone. After a core reset each rule must be
  rewritten before it is enabled. The full behaviour is in "Interface of
  tcam_stage", section Resets.


Neighbours and port budgets
---------------------------

The west neighbour is the previous stage's action unit, which drives the
header. The east neighbour is this stage's action unit, which samples the
header and the result. The two header budgets are therefore met by different
blocks, and their sum may exceed a cycle (520 ps out plus 570 ps in). The action stage's
operand crossbar sits farther from the east edge than its header register, so
the result has more time outside than the header.

==================  ==============  ====================  =========================================
Ports               Neighbour       Outside the block     The neighbour must
==================  ==============  ====================  =========================================
``hdr_in_*``        west            400 ps                drive the pins within 400 ps of the mean
                                                          clock arrival, no weaker than
                                                          ``BUFx2_ASAP7_75t_R``
``hdr_out_*``       east            450 ps                capture with 450 ps from the pins, load
                                                          of 4 fF
``res_*``           east            500 ps                capture with 500 ps from the pins, load
                                                          of 10 fF
``s_axi_*``         host            900 ps of 2 ns        meet 900 ps in both directions, 4 fF
clocks, resets,     chip            500 ps                meet 500 ps in ``func``
scan pins
all ports           chip            2.0 ns of 5 ns        meet 2.0 ns in ``shift``
==================  ==============  ====================  =========================================

The minimum delay outside is 0 ps on all ports. An input may change at the
clock arrival, and an output changes no earlier than the clock arrival.
The figures are counted from the mean clock arrival at the port registers on
both sides.


Pins
----

==========  =============================================  =====================================
Edge        Pins                                           Order
==========  =============================================  =====================================
west        ``hdr_in_valid``, ``hdr_in_tenant``,           valid and tenant south of byte 0,
            ``hdr_in_data``                                then bytes 0 to 63 south to north
east        ``hdr_out_valid``, ``hdr_out_tenant``,         each at the height of its
            ``hdr_out_data``                               ``hdr_in_*`` pin
east        ``res_hit``, ``res_index``                     north of the header
north       ``s_axi_*``, ``clk``, ``axi_clk``, ``rst_n``,  ``clk`` above the middle of the core,
            ``axi_rst_n``, ``scan_en``, ``scan_in``,       ``axi_clk`` beside it
            ``scan_out``
south       no signal pins
==========  =============================================  =====================================

The header runs straight along the pipeline row. The action units should place
their header pins at the same heights, so that the header needs no jog between
blocks. The exact pin positions are in the LEF abstract.

=====  =====  =========  ==========
Edge   Pins   Layers     Pitch
=====  =====  =========  ==========
west   517    M4, M6     0.332 um
east   526    M4, M6     0.332 um
north  143    M5
=====  =====  =========  ==========

These counts and layers are from the floorplan of "Floorplan, placement and
clock tree at 16 slices".


Power
-----

- The supply pins are on M9 at the chip grid's pitch. M8 and M9 over the block
  are reserved for the chip grid. The block routes signals and clocks on M1 to
  M7 only.
- The block's limit on static IR drop is 2% of the supply on each rail,
  measured from the block's M9 pins. This is the block's share alone. The chip
  grid's drop to those pins adds to it, so the chip must hold its share
  to keep the sum within its budget.
- The power of one copy is 132.3 mW on the sustained workload at TT, about
  6.3 W for 48 copies (release 1.4's sign-off run).
  The sixteen SRAMs count 4 mW each, as configured, since their Liberty has
  no power, so the figure is an estimate.
- SLVT cells are held to 25% of the cells, for the leakage of 48 copies. The
  share is 0.7% of 61,667 cells in the final database of release 1.4.
- The block's grid uses M5 to M7 straps over the whole core, SRAMs included,
  and M8 and M9 straps of 1.6 um at a 21.6 um pitch. "Plan of tcam_stage",
  section Power and IR drop, gives the layers.

The sign-off run of release 1.4 measured a static drop of 1.25% on VDD and 1.05%
on VSS against 2% per rail, fed at the block's M9 pins with that power and
ideal supplies there. A chip grid's drop to those pins adds to these
figures one for one, so the chip's own share must stay within what its budget
leaves above them.


Scan
----

- 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Fifteen chains run
  on ``clk`` and hold 661 or 662 flops, and chain 15 runs on ``axi_clk`` and
  holds 607. The order is given in the stitched netlist.
- ``scan_en`` must be held at 0 in functional mode. It also drives the test enable
  of the clock gates, so a 1 opens all gates.
- Shift runs at 200 MHz on both clocks with ``scan_en`` at 1.
- The shift simulation (``scripts/scan_shift.sh``) passed through all 16
  chains of the final netlist, 10,526 flops in 918 shift cycles, in
  release 1.4's sign-off run. The repairs put buffers into some chains,
  and the chains keep their lengths.

Both modes hold ``scan_en`` constant, so the paths from the pin to the 10,526
SE pins of the scan flops and the 218 test-enable pins of the clock gates are
not part of either mode's timing. ``make scan-enable-report`` times them with
the case analysis lifted and ``scan_en`` launched at a clock edge at the port,
on the sign-off parasitics of release 1.4's final layout:

============================================  ==========  ==========
Figure (ps, from the ``scan_en`` port)        SS          FF
============================================  ==========  ==========
Latest arrival at an SE pin                   486.3       285.0
Earliest arrival at an SE pin                 257.9       146.0
Change before a ``clk`` edge, ``clk`` pins    246.9       134.9
Change before an ``axi_clk`` edge             204.0       114.7
Hold after a ``clk`` edge, ``clk`` pins       268.2       162.5
Hold after an ``axi_clk`` edge                193.1       134.2
============================================  ==========  ==========

The latest arrival is at the test enable of a crossbar select clock gate in
the AXI block and the earliest at a station 5 data flop. Where the edge of one
clock is the reference for pins of the other, the figures grow by the 40 ps
allowed between the clock pins: 286.9 ps of change before and 308.2 ps of
hold at SS for the ``clk`` pins against an ``axi_clk`` edge.

- A change of ``scan_en`` must reach the port at least 286.9 ps before the
  next rising edge at the ``clk`` and ``axi_clk`` pins that is to see it, and
  at least 308.2 ps after the edge before it. Both include each pin's setup
  or hold time, the clock insertion delay, the 5% OCV derates and the clock
  uncertainty of the functional constraints.
- The hold figure is larger at SS than at FF, because the clock's insertion
  delay grows more from FF to SS than the shortest ``scan_en`` path does.
- The figures count from the port with the SDC's ``BUFx2_ASAP7_75t_R`` driving
  it, about 13 ps at SS. A tester's own skew between ``scan_en`` and the
  clocks comes on top.


Figures of release 1.4
----------------------

Release 1.4 is signed off. The figures in these notes that name release 1.4
come from ``SIGNOFF_ARGS=--record make signoff`` on its third build (flow at
1fdb797), which gave SIGNOFF PASS with every step of the project's sign-off
script passing: setup at SS +11.7 ps, hold at FF +4.8 ps (+16.4 at TT, +23.8
at SS), slew and capacitance within limits at every corner, clock-pin slew at
TT 34.4 ps against 60, and routing, DRC, LVS and IR drop passing. The hand-off
views and the Liberty and constraints checks above come from ``make handoff``
and ``make liberty-compare`` on the same layout with that run's SPEF files.
