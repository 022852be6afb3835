Release 1.4: host port mends and a new run of the flow
======================================================

Change
------

Release 1.3 had two faults at its AXI4-Lite port (design review, rows H1 and
H2). ``s_axi_bvalid`` and ``s_axi_rvalid`` stayed 1 for two ``axi_clk`` cycles
after ``axi_rst_n`` fell, because the pin reaches their flops only through the
reset synchronizer, where AMBA AXI4 section A3.1.2 asks for both low during
reset. A counter write handshaked while the core was in reset was dropped but
answered OKAY. The RTL now ANDs both VALIDs with the pin and answers such a
write with SLVERR (97147f5).

Release 1.3 was an ECO on release 1.2's layout. We built release 1.4 as a new
run of the flow from the RTL instead of a second ECO on top of the first:

- The signed-off databases of 1.2 and 1.3 were not on this machine, and
  rebuilding both takes about six hours before a second ECO could start. The
  whole flow runs in about two and a quarter hours.
- The new layout needs none of the counters ECO's stages, whose weaknesses
  (the repair stage's hold cells on 105 input pins among them) then leave the
  design.

The counters moved from ``eco/counters/rtl.patch`` into ``rtl/`` unchanged
(2c71be0). The bench in ``tb/`` is locked at release 1.2, so its changes are
patches in ``tb/patches/`` that ``make bench-sources`` applies to a copy:
the counters ECO's bench patch, moved unchanged, and ``host_port.patch``
(e7c67a8), which checks both VALIDs from the fall of ``axi_rst_n`` to the end
of every host reset and writes both counters during a core reset.

==============================================  ==========================  ===============
Bench run                                       RTL                         Result
==============================================  ==========================  ===============
bench of e7c67a8, 12 runs                       e0d9253 (before the mend)   FAIL, 10 of 12
bench of e7c67a8, 12 runs                       97147f5 with the refusal    FAIL in
                                                undone                      ``core_reset``
                                                                            and ``counters``
bench of e7c67a8, 12 runs                       97147f5                     PASS
==============================================  ==========================  ===============

The first failure on e0d9253 was ``s_axi_bvalid 0 and s_axi_rvalid 1 as one
rose, at 28.500 ns in the host reset of axi_rst_n low from edge 29``, and with
the refusal undone ``core_reset`` stopped on ``s_axi_bresp 00, expected 10
(BVALID 1)``. On 97147f5 mutants scored 96.7% (29 of 30) and 90% of control,
coverage was 100% of lines and branches, and the four-state reset simulation
passed. No mutant of the sign-off run fell in the new logic, so nine mutants
of it were made by hand (each VALID gated by the synchronized reset or not at
all, the refusal without its reset or strobe term, for one counter only, or
on strobe bit 0 only), and the bench caught each.

First build
-----------

``SIGNOFF_ARGS=--record make signoff`` in one checkout, flow at 4c9fbd4
(its stage digests are those of every commit from 97147f5 to 4c9fbd4): synthesis to GDS in 2 h 15 min on 8 threads,
46 min of it in detailed routing, which ended with 0 violations. Synthesis
gave 56,226 cells, and the final database held 61,663, 1,419 of them hold
cells (the clock report's count).

The sign-off run gave SIGNOFF FAIL with 27 checks passed and one failed:

.. code-block:: text

    FAIL  clocks       14 of 16 items passed, 821 s
            fail slew/func/TT: 85.473 ps (at most 60), u_axi_regs.command_request$_SDFFE_PN0P_/CLK; 1 of 10526 pins over
            fail slew/shift/TT: 85.473 ps (at most 60), u_axi_regs.command_request$_SDFFE_PN0P_/CLK; 1 of 10526 pins over

Setup at SS was +16.7 ps, hold at FF +4.8 ps, power 132.3 mW and the static
drop 1.25%. Of the own checks, the clock report at SS failed:

.. code-block:: text

    P1     clk            517    -32.6     +5.2     30  FAIL
    16         86.2    119.6     80 to 110  FAIL

Scan shift through all 16 chains, the four-state reset simulation, the
floorplan check, the SLVT share, the clock report at FF, the ``scan_en``
report at SS and FF and the bus plan passed.

Cause
-----

The ECO rounds' clock fixes (``flow/clock_fixes.tcl``) mend in one direction
only: ``raise_sram_leads`` speeds up short SRAM branches and
``speed_up_port_registers`` speeds up late port registers. Both rounds logged
the misses and left them:

.. code-block:: text

    SRAM clock lead at slow: 86.2 to 119.6 ps
    Port registers round 0: 0 late at a corner, 0 clock cells made faster
    Port registers P1 at slow: -32.6 to +5.2 ps

- The long leads were on ``columns[2].slices[4]`` (119.6 ps) and
  ``columns[0].slices[3]`` (113.5 ps).
- The early P1 registers were the 128 data flops of station 1's data groups 4
  and 7, behind their clock gates and the leaf buffers below them.
- The tree builder hung ``u_axi_regs.command_request`` on the branch net
  ``clknet_2_2_0_axi_clk_regs`` (13 loads, buffers and registers), far from
  the branch's buffer:
  26.8 ps of wire delay and 94.4 ps of slew at the pin at SS. The rounds move
  only the buffers of nets that drive registers alone.

Fix
---

The CLOCK section of ``flow/eco.tcl`` (ea013a1) gained three steps, run in
both rounds:

- A branch whose SRAM lead at SS is over 105 ps takes the next slower flavour
  on its cells from the SRAM up, until it is within 105 ps. A swap that takes
  any SRAM's lead under 85 ps at SS or 55 ps at FF is undone, since the upper
  cells are shared.
- Port registers more than 27 ps before their clock's mean at SS or FF take
  the next slower flavour on the clock cells above them. A round that puts
  any register more than 27 ps after the mean is undone.
- A register clock pin over 60 ps of slew at SS gets a ``BUFx4f_ASAP7_75t_L``
  of its own at the pin.

A probe of the first step on the first build's round-2 database took the leads
at SS to 86.2 to 109.0 ps with 8 swaps, and the second found 20 clock cells
above the 128 early registers. The probe was stopped by its time-out in the
second step, whose figures then came from the rounds themselves.

Second build
------------

``make final`` from the route stage's database, which the mend leaves as it
was, runs both ECO rounds and the finishing steps again.

- At ea013a1, round 1 stopped with STA-0116 in the clock-pin step: the session
  reads the slow and fast libraries, so ``*/BUFx4f_ASAP7_75t_L`` named two
  cells. The steps before it had run:

  .. code-block:: text

      SRAM clock lead at slow: 86.2 to 109.0 ps
      SRAM clock lead at fast: 60.4 to 95.4 ps
      SRAM clock lead: 8 branch cells made slower
      Port registers round 0: 128 early at a corner, 20 clock cells made slower
      Port registers round 1: 8 early at a corner, 7 clock cells made slower
      Port registers round 2: 0 early at a corner, no clock cell left to make slower
      Port registers P1 slow: -15.3 to +4.3 ps
      Port registers P1 fast: -1.8 to +15.2 ps

- At 0371455, round 1 stopped after the same steps on ``invalid command name
  "NULL"``: ``insert_buffer`` adds a number to the names that it is given, so
  the new net was not found by name. A test session on the placed database
  showed the net on the register's clock pin (``test_buf_1_net11590``), and
  8b4e7a6 reads it from there.
- At 8b4e7a6, round 1 ran to the end. It put one leaf buffer at
  ``u_axi_regs.command_request`` (94.4 ps of clock-pin slew at SS before),
  held setup at SS at +21.7 ps with no hold miss in the session, and routed
  303 nets to 0 violations. Round 2 then stopped:

  .. code-block:: text

      Port registers round 0: 2 late at a corner, 1 clock cells made faster
      Port registers AXI at slow: -21.2 to +38.3 ps
      Port registers AXI at fast: -5.2 to +41.3 ps
      SRAM clock lead at slow: 86.8 to 109.6 ps
      Port registers P1 slow: -15.2 to +4.3 ps
      ECO: 0 nets to route again
      Error: eco.tcl, 381 ECO: the design has unrouted nets

  Two new faults show here. ``command_request`` is an AXI port register, and
  its new leaf buffer put it 38.3 ps after the ``axi_clk`` mean at SS,
  against the plan's 30 ps (sign-off's limit for ``axi_clk`` is 100 ps). The
  clock-pin step must therefore keep a port register within its window, for
  example with a faster cell or a place nearer the branch's buffer. And a
  round that routes no net fails its own routed-design check, a path of
  ``flow/eco.tcl`` that no earlier build had taken. Section Third build gives
  the causes of both.
- No sign-off run or own check judged the second build's layout.

Most branch cells near the SRAMs are RVT already, so the lead step can only
slow the LVT cells near each branch's tap. The two branches over 110 ps had
two or three of them, and round 1 left the longest lead 1 ps inside the limit.

Third build
-----------

Two probe sessions read the second build's databases. Their scripts are not
kept in the repository.

- **The branch wire.** On the route stage's database with its extracted
  parasitics (``5_4_eco_before.spef``), the 12 registers of
  ``clknet_2_2_0_axi_clk_regs`` near its buffer lay 16.2 to 13.5 ps before
  the ``axi_clk`` mean at SS and 2.8 to 0.8 ps before it at FF.
  ``command_request`` lay 102 um (Manhattan) away, at +7.4 ps at SS and
  +18.9 ps at FF. The drivers of the other ungated ``axi_clk`` leaves lie
  114 um or more from it, so no leaf could take the register.
- **Where a buffer goes.** The second probe used placement estimates for
  every net. It put one buffer on the register's clock pin at points along
  the straight line from the branch's buffer, read the register's offset
  from the ``axi_clk`` mean, and took the buffer out again. Against the
  unbuffered pin, whose estimate is 85.6 ps of slew and +32.0 / +39.5 ps:

  ====================  ========  ===========  ===========  ===========
  Buffer                Place     Slew at SS   Added at SS  Added at FF
  ====================  ========  ===========  ===========  ===========
  BUFx4f, LVT           at pin    11.9 ps      +30.3 ps     +17.6 ps
  BUFx4f, LVT           midway    40.8 ps      +22.5 ps     +7.4 ps
  BUFx4f, SLVT          midway    37.1 ps      +15.9 ps     +4.9 ps
  BUFx6f, LVT           midway    33.2 ps      +18.1 ps     +5.6 ps
  BUFx6f, LVT           0.35      45.6 ps      +17.4 ps     +5.6 ps
  BUFx6f, LVT           0.65      23.1 ps      +19.8 ps     +7.5 ps
  BUFx6f, SLVT          midway    31.0 ps      +12.3 ps     +3.5 ps
  BUFx8, LVT            midway    32.3 ps      +24.9 ps     +10.3 ps
  BUFx12f, LVT          midway    26.8 ps      +16.1 ps     +6.1 ps
  BUFx12f, LVT          0.35      37.9 ps      +14.3 ps     +5.3 ps
  BUFx12f, SLVT         midway    25.7 ps      +11.1 ps     +4.4 ps
  ====================  ========  ===========  ===========  ===========

  Place is the fraction of the way from the branch's buffer to the pin. The
  estimate for the buffer at the pin matched the second build's round 2 at SS
  (+30.3 against +30.9 ps extracted) and fell short at FF (+17.6 against
  +22.4 ps). 1fdb797 puts a ``BUFx6f_ASAP7_75t_SL`` midway: it added within
  1.2 ps of the least at SS, in a smaller cell than the BUFx12f.
- **The unrouted nets.** A copy of round 2's script with a routed-design
  check after each step, run on the second build's round-1 database, found
  the design routed up to the clock edits and two nets without wires after
  the hold step: ``clknet_2_2_0_axi_clk_regs`` and
  ``eco1_clock_pin_1_net13788``, the two nets of round 1's new buffer. The
  hold step had no hold miss to mend. Which command of that step took the
  wires was not isolated. 1fdb797 lets a round route when a net lacks wires
  even if the round stripped none.

``make final`` at 1fdb797 then ran both ECO rounds and the finishing steps
from the route stage's database in about an hour on 8 threads:

- Round 1 took the same steps as in the second build up to the clock pins
  (8 SRAM branch cells and 27 port-register clock cells made slower), and put
  ``eco1_clock_pin_113790``, the new buffer, midway on the wire to
  ``command_request`` (94.4 ps of slew at SS before). It added 127 hold
  buffers, held setup at SS at +21.7 ps in the session, and routed 303 nets
  to 0 violations.
- Round 2 read +11.7 ps of setup at SS on round 1's extracted routes, no
  hold miss and no slew miss. The AXI port registers lay at -21.1 to
  +25.5 ps at SS and -5.1 to +27.1 ps at FF. The one register past the
  rounds' 27 ps had no faster flavour left above it, since the new buffer is
  SLVT already. The round changed no net, found the design routed, and did
  not route, so the new route path was not taken in this build.

``SIGNOFF_ARGS=--record make signoff`` on that layout failed only on the
pending row ``tcam_stage:clocks:slew/*``, with nothing failing under it, and
every own step passed. With ``signoff/pending`` removed (701edc6), the same
command gave:

.. code-block:: text

    PASS  clocks       17 of 17 items passed, 584 s
    SIGNOFF PASS tcam_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    12 passed, 0 failed

===============================================  ==================================================
Figure                                           Third build (flow at 1fdb797)
===============================================  ==================================================
Setup at SS / TT / FF                            +11.7 / +210.1 / +284.4 ps; the SS path runs from
                                                 ``command_request`` to ``rule_valid[63]``
Hold at SS / TT / FF                             +23.8 / +16.4 / +4.8 ps
Shift mode, setup at SS                          +765.1 ps, ``axi_rst_n`` to ``s_axi_bvalid``
Clock-pin slew at TT (limit 60)                  34.4 ps, 0 of 10,526 pins over
Port registers, sign-off (limit 50 / 100 ps)     within 26.1 ps, ``command_request`` at FF
Port registers, clock report at SS (limit 30)    P1 -15.2 to +4.3, P7 -15.4 to +3.7,
                                                 AXI -21.1 to +25.5 ps
Port registers, clock report at FF               P1 -2.6 to +16.6, P7 -8.8 to +13.8,
                                                 AXI -6.6 to +26.1 ps
SRAM lead at SS / FF                             86.8 to 109.6 / 66.6 to 103.5 ps
``axi_clk`` minus ``clk`` at SS / FF (limit 10)  -6.1 / +2.3 ps
Mean insertion delay, SS / TT / FF               ``clk`` 476.1 / 351.9 / 284.8 ps, ``axi_clk``
                                                 470.0 / 352.6 / 287.1 ps
Power at TT, bench workload                      132.3 mW
Static IR drop, VDD / VSS                        1.25% / 1.05%
Cells                                            61,667 in the final database, 1,422 hold cells,
                                                 SLVT 0.7%
Scan shift                                       16 chains, 10,526 flops, 918 shift cycles, PASS
Thinnest SRAM station (bus plan, an estimate)    +25.8 ps at SS, write data of column 0
===============================================  ==================================================

The setup path at SS starts at ``command_request``, whose clock now arrives
25.5 ps after the ``axi_clk`` mean at SS; the first build's worst path, from
``s_axi_araddr[2]``, had +16.7 ps.

``signoff run signoff/tcam_stage.toml --release`` on the same layout, with
its own output folder, then gave:

.. code-block:: text

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tcam_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off views
--------------

``make handoff`` and ``make liberty-compare`` ran on the signed-off layout
with the SPEF files of the record run, beside that run, in about 9 minutes.
Every view was written, the LEF has 1,188 pins, and the 72 port slacks of the
two SDCs agreed within 0.001 ps in both modes at SS and FF. The Liberty model
at SS agreed with the flat layout within 5.8 ps on setup, hold and the latest
clock-to-output, and its earliest clock-to-output was 19.2 to 28.5 ps later
than the flat one. The integration notes give the tables.

Not run
-------

- A fresh-clone ``make signoff`` of release 1.4. The third build reused the
  route stage's database of the second and first builds, whose stage digests
  its inputs still match; the synthesis-to-route stages were last run in the
  first build.
- The first build's ``--record`` rows were not committed, since its layout
  failed sign-off. ``runs/signoff.csv`` holds the third build's rows, which
  replace release 1.2's ``tcam_stage`` rows (those are the file at a7a30b0).
- The new route path of ``flow/eco.tcl``, for a round that strips no net but
  finds one without wires, did not run in the third build.
