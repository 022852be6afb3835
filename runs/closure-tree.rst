Closure: clock tree
===================

Before
------

The first full pass (flow at 12f68df, own clock report at b0a6e65 on the
extracted parasitics):

=====================  ==========================  ==========================
Figure                 SS                          FF
=====================  ==========================  ==========================
``clk`` mean           697.0 ps, skew 84.5 ps      399.5 ps, skew 62.4 ps
``axi_clk`` mean       22.9 ps ahead of ``clk``    58.3 ps ahead of ``clk``
P1 port registers      -22.3 to +42.4 ps           one at -31.7 ps
SRAM lead              49.5 to 128.2 ps            51.4 to 90.9 ps
=====================  ==========================  ==========================

``signoff run`` also found 41 register clock pins over 60 ps of slew at TT,
worst 141.2 ps.

Diagnosis
---------

- The tree builder picked RVT BUFx24 for every level, and the balance padded
  the free-running branches with RVT BUFx2 chains to the latest gated branch,
  at SS only: about 790 ps of insertion on the global route.
- The cells of the padding and of the tree scaled differently from SS to FF,
  so ``axi_clk``, padded at its root, came out 58 to 63 ps ahead at FF.
- The balance worked on branch means (a clock gate and all below it), so the
  leaves within a branch still spread.
- Some clock gates sat far from their registers after global placement: up to
  130 um (``u_axi_regs.u_read_gate``) on the first pass.

Fix
---

Commits 6786881, 6a76e22, e6bcbf4 and e16d688:

- Global placement moves each clock gate to the centre of its registers.
- The tree builder uses LVT BUFx12f (``CTS_BUF_LIST``), and the clock gates
  move to LVT before the tree, so gates and buffers scale alike.
- ``flow/post_cts.tcl`` balances on the global route, at SS and FF together,
  every leaf (each net that drives register clock pins) of both clocks to one
  target, the 98th percentile of the leaf means. Delay buffers (LVT BUFx2) go
  in as high in the tree as the leaves below allow, in rounds, and a leaf's
  lack at SS and FF counts in ps alike. The separate ``axi_clk`` root delay is
  gone: its leaves meet the same target.
- The SRAM clock branches keep their own taps and lead of 95 ps at SS, in
  RVT cells, whose delay shrinks more at FF. Their cells are spread evenly
  from the tap to the SRAM, so that little of the branch is bare wire.

Trials
------

On the first pass's placement (outside ``make``, 4 threads), first with the
SRAM branch at its SRAM pin and LVT delay buffers, then with the branch
halfway to its tap in RVT:

========================  ==========================  ==========================
Figure                    Trial 1                     Trial 2
========================  ==========================  ==========================
Leaves before, SS         294.6 to 534.9 ps           294.3 to 524.9 ps
Leaves after, SS          504.7 to 548.3 ps           489.7 to 533.2 ps
Leaves after, FF          288.0 to 312.3 ps           281.2 to 304.5 ps
Delay buffers             455                         466
``clk`` mean SS / FF      524.0 / 301.1 ps            511.5 / 294.0 ps
``axi_clk`` mean SS / FF  533.8 / 293.4 ps            523.8 / 288.6 ps
SRAM lead SS              83.7 to 101.3 ps            76.8 to 97.9 ps
SRAM lead FF              31.2 to 77.5 ps             37.0 to 89.0 ps
========================  ==========================  ==========================

- Trial 2 averaged each leaf's lack in buffers; ``axi_clk`` then stood
  12.3 ps late at SS and 5.4 ps early at FF. Counting the lack in ps at both
  corners splits the rounding evenly (e6bcbf4).
- A global route of trial 2's tree showed why the SRAM lead fell short at FF:
  the taps were root buffers 30 to 233 um from their SRAMs. The longest
  branch had 3 cells, 257 ps at SS and 172 ps at FF beyond its tap, a ratio
  of 0.67, against 0.50 on a 36 um branch of 9 cells.
- Trial 3 (e16d688) spread each branch's cells along the line from the tap to
  the SRAM after the lead was set. Each weak RVT BUFx2 then drove a stretch
  of wire: the SS lead fell to -20.8 to 81.4 ps, and the worst FF lead stayed
  at 37.4 ps. The spread was dropped (34ba939). Trial 3's leaves: 410 delay
  buffers, ``clk`` 509.4 / 292.8 ps and ``axi_clk`` 516.8 / 284.3 ps at SS /
  FF, 7.4 ps late and 8.5 ps early, within the plan's 10 ps at both corners.
- On the placement of the flow (ef471ac) the first incremental global route
  of the balance stopped with GRT-0183 (heap underflow in 3D maze routing) on
  a delay buffer's net, then EST-0104. The builder's non-default rules come
  off the clock nets before the balance (6f46f27).

- Trial 4 (not committed) gave each SRAM branch a repeater (RVT BUFx4f) every
  40 um from its tap, with the lead's delay buffers beside the branch buffer:
  FF lead 57.1 to 98.3 ps, but SS lead 42.1 to 101.7 ps, since the repeaters
  alone made some branches later than the lead allows. ``clk`` 504.5 / 290.6
  ps and ``axi_clk`` 511.4 / 283.4 ps, 436 delay buffers.

- Trial 5 (e3940f3) repeats each SRAM branch every 50 um from its tap with
  LVT BUFx12f, the fastest cell, and keeps RVT for the branch buffer and the
  lead's delay buffers: SRAM lead 84.3 to 102.9 ps at SS and 68.4 to 99.4 ps
  at FF, both within the plan. Leaves 501.8 to 538.6 ps at SS and 285.5 to
  318.7 ps at FF after 446 delay buffers; ``clk`` 518.9 / 301.1 ps and
  ``axi_clk`` 529.5 / 293.4 ps, 10.6 ps late at SS (0.6 ps over the plan)
  and 7.7 ps early at FF.

Cell delay from SS to FF, from the Liberty tables at 10 ps of input slew and
the second load point (``cell_rise``):

=============  ==============  ==============  ==============
Cell           RVT             LVT             SLVT
=============  ==============  ==============  ==============
BUFx2          31.6 / 16.7     24.8 / 14.1     20.8 / 12.5
               ratio 0.527     ratio 0.570     ratio 0.599
BUFx4f         30.2 / 16.2     23.8 / 13.7     19.9 / 12.1
               ratio 0.535     ratio 0.577     ratio 0.608
BUFx12f        26.8 / 15.2     21.3 / 12.9     18.0 / 11.5
               ratio 0.566     ratio 0.608     ratio 0.642
=============  ==============  ==============  ==============

The leaf target's own ratio (FF over SS) was about 0.59, and the tree's cells
(LVT BUFx12f) have 0.608, while the LVT BUFx2 delay buffers have 0.570
(0.555 as placed). ``axi_clk``, the shorter tree, carries the most padding and
so drifts late at SS and early at FF. The RVT cells' low ratio is what lets
the SRAM branches keep their lead at FF.

In the flow
-----------

The tree stage of the second pass ran in a clean clone at 34ba939 on the
placement of ef471ac (8 threads, 989 s in ``flow/post_cts.tcl``). On its
global route:

.. code-block:: text

    Leaf balance after 539 delay buffers: 1337 leaves, SS 495.0 to 530.8 ps, FF 280.3 to 311.4 ps
    Leaf balance: mean arrival at slow, clk 510.2 ps, axi_clk 520.0 ps
    Leaf balance: mean arrival at fast, clk 294.3 ps, axi_clk 288.2 ps
    SRAM clock lead at slow: 77.1 to 98.9 ps ahead of the mean flop (507.0 ps)
    SRAM clock lead at fast: 48.8 to 84.8 ps ahead of the mean flop (290.2 ps)
    worst slack max -0.80
    worst slack min -106.30

- ``axi_clk`` is 9.8 ps late at SS and 6.1 ps early at FF, within the plan's
  10 ps. The insertion fell from about 790 ps to 510 ps at SS.
- The SRAM lead is short by 2.9 ps at SS and 1.2 ps at FF on the worst
  branches. It stays open; trial 4 shows that repeaters alone trade one
  corner for the other.
- An earlier tree-stage run of the same clone, stopped by hand, kept running
  in the background and wrote into the same log and results until 21:41; the
  stage's own run then ended its database and constraints normally (21:52)
  but failed to move its log. The stage's last copy step was run by hand and
  its stamp set, so the lines above come from the mixed log: they follow the
  stopped run's last line, and the final figures come from the extracted
  clock report of the next ``make signoff``.

After
-----

``make signoff`` on the second pass (tree of 34ba939), the own clock report
on the extracted parasitics:

=====================  ==========================  ==========================
Figure                 SS                          FF
=====================  ==========================  ==========================
``clk`` mean           484.1 ps, skew 52.3 ps      278.2 ps, skew 37.0 ps
``axi_clk`` mean       28.2 ps ahead of ``clk``    24.5 ps ahead of ``clk``
Port registers         -16.8 to +17.8 ps           -10.2 to +19.4 ps
SRAM lead              74.5 to 119.4 ps            42.6 to 95.0 ps
=====================  ==========================  ==========================

``signoff run``: port skew within 20.8 ps (pass); clock-pin slew at TT
134.6 ps on 57 pins (fail).

- Insertion and skew fell (697.0 to 484.1 ps, 84.5 to 52.3 ps at SS), and
  the port registers pass the plan's 30 ps.
- ``axi_clk`` came out early on the extracted routes, though the tree
  stage's global route had it 9.8 ps late at SS. Why the two differ for
  ``axi_clk`` is not traced. The later tree (464df4b, c6d14f1) tracks better
  on the global route; a balance on the extracted routes, or a clock ECO at
  the ``axi_clk`` root after routing, is the next step if the gap stays.
- The worst clock-pin slew is on ``clkbuf_4_0__f_clk_regs``: at (158.3,
  65.7) um it drove 18 registers at x = 73 to 83 um, y = 36 to 43 um. The
  tree builder leaves some leaf buffers far from their registers; c6d14f1
  moves each leaf buffer that drives only registers to their centre (41 on
  trial 8, which then gave ``clk`` 517.8 / 307.0 ps, ``axi_clk`` 518.9 /
  301.4 ps and an SRAM lead of 93.4 to 108.1 ps at SS and 73.9 to 106.7 ps at
  FF on the global route; its TT slew was not measured).

Third pass, tree stage
----------------------

A clean clone at c6d14f1 took the second pass's placement (ef471ac; the
placement's digest is unchanged) and built the tree with the later commits
(8 threads, 950 s in ``flow/post_cts.tcl``). On its global route:

.. code-block:: text

    Leaf buffers: 48 moved to the centre of their registers
    Leaf balance before: 1337 leaves, SS 294.0 to 526.1 ps, FF 161.6 to 309.0 ps
    Leaf balance after 352 delay buffers: 1337 leaves, SS 497.6 to 540.1 ps, FF 293.0 to 327.1 ps
    Leaf balance: mean arrival at slow, clk 515.4 ps, axi_clk 517.8 ps
    Leaf balance: mean arrival at fast, clk 303.1 ps, axi_clk 303.7 ps
    SRAM clock lead at slow: 92.3 to 108.6 ps ahead of the mean flop (515.4 ps)
    SRAM clock lead at fast: 70.4 to 99.2 ps ahead of the mean flop (303.1 ps)
    worst slack max -4.12
    worst slack min -100.50

On the global route every clock target of the plan is met: ``axi_clk`` 2.4 ps
late at SS and 0.6 ps at FF, and the SRAM lead within 80 to 110 ps at SS and
above 50 ps at FF. Whether the extracted routes keep it, after the
second pass's 38 ps shift of ``axi_clk`` between the global route and
extraction, is for that pass's sign-off.


Third pass, extracted
---------------------

``make signoff`` on the third pass's final database (tree of c6d14f1, flow at
7c6e231), the project's clock report:

.. code-block:: text

    SS  clk 489.6 ps mean, 52.2 ps skew; axi_clk 494.3 ps, +4.6 ps from clk (pass)
        port registers -21.3 to +23.1 ps (pass); SRAM lead 72.8 to 104.4 ps (FAIL, 80 to 110)
    FF  clk 288.0 ps mean; axi_clk 287.4 ps, -0.6 ps from clk (pass)
        P1 port registers -9.5 to +30.5 ps (FAIL, 30); SRAM lead 68.7 to 98.1 ps (pass)

``signoff``'s clock-pin slew at TT: 19 of 10,421 pins over 60 ps, worst
98.3 ps, against 57 pins at 134.6 ps in the second pass. The worst pin's leaf
net, clknet_4_1__leaf_clk_regs, has 13 sinks over x = 70.3 to 165.5 um and
y = 44.2 to 88.7 um behind one BUFx12f_ASAP7_75t_L at (166.2, 86.8) um.
``axi_clk`` now tracks ``clk`` on the extracted routes; the extracted SRAM branches
come out up to 19.5 ps faster at SS than on the tree stage's global route.


Fourth pass: second ECO round (flow/eco2.tcl)
---------------------------------------------

Cause of the clock-pin slew. The tree stage moves a leaf buffer to the centre
of its registers only when it drives registers alone. The tree builder had
hung a dummy load (an inverter with no output net) on four leaf buffers, which
kept them at the points of the builder's own tree. ``clknet_4_1__leaf_clk_regs``
is one: its 12 registers lie at x = 70 to 88 um, and its buffer and dummy load
(``clkload2``) at (166.2, 86.8) um. The "13 sinks over x = 70.3 to 165.5 um"
of the third pass count the dummy load.

Fix. The second ECO round reads the first round's database with its extracted
parasitics. It moves the buffer and dummy loads of each leaf whose registers
see more than 55 ps at SS (about 50 ps at TT), when the buffer lies more than
15 um from their centre. The round also mends the two rows of the clock report:

- SRAM branches whose lead at SS is under 85 ps take a faster flavour on their
  cells, from the SRAM up, one cell at a time.
- Port registers later than 27 ps on their clock's mean take a faster flavour
  on the clock cells above them, up to and including their clock gate.

Flavour swaps keep footprint and pins, so their wires stay. The session's
figures (``make signoff`` of the fourth pass, flow at 703d059, on the third
pass's first ECO round):

.. code-block:: text

    Clock leaf clknet_4_1__leaf_clk_regs: 12 registers, 104.8 ps at SS, buffer clkbuf_4_1__f_clk_regs and 1 dummy loads moved 96.5 um
    Clock leaf clknet_4_3__leaf_clk_regs: 8 registers, 76.0 ps at SS, buffer clkbuf_4_3__f_clk_regs and 1 dummy loads moved 87.6 um
    Clock leaf clknet_4_9__leaf_clk_regs: 6 registers, 63.9 ps at SS, buffer clkbuf_4_9__f_clk_regs and 1 dummy loads moved 53.7 um
    Clock leaf clknet_2_1_0_u_axi_regs.read_clk: 5 registers, 64.0 ps at SS, buffer clkbuf_2_1_0_u_axi_regs.read_clk and 1 dummy loads moved 45.8 um
    SRAM ...slices\[3\]...: sram_clock_buffer12414 to BUFx4f_ASAP7_75t_L, lead 79.2 to 92.3 ps
    SRAM ...slices\[4\]...: sram_clock_buffer12417 to BUFx4f_ASAP7_75t_L, lead 72.8 to 85.6 ps
    SRAM clock lead at slow: 85.6 to 104.4 ps
    SRAM clock lead at fast: 62.3 to 89.9 ps
    Port registers round 0: 44 later than 27.0 ps, 12 clock cells made faster
    Port registers P1 at fast: -6.8 to +26.4 ps

The lead and port figures are on the extracted wires, which a swap keeps. The
leaf moves are not timed in the session, since a moved cell's nets keep the
parasitics of the old place; the third pass had at least 22 ps of hold slack
at FF and 36.9 ps of setup slack at SS on every path into and out of the
registers of the four leaves. The extraction after the round measures them.

``make signoff`` of the fourth pass (flow at 703d059), ``signoff run``:

.. code-block:: text

    PASS  clocks       16 of 16 items passed
    clocks slew/func/TT pass 59.058 ps (at most 60), columns[1].u_column.slices[1].u_slice.index_copy[0]$_DFF_P_/CLK; 0 of 10421 pins over
    clocks port_skew/func/FF/clk pass 0.026164 ns (at most 0.05), stations[1].u_station.data_group[6].data[7]$_DFF_P_/CLK at 0.3141, mean 0.288; 0 of 1072 port registers over

The project's clock report on the same run:

.. code-block:: text

    SS  clk 489.5 ps mean, 52.2 ps skew; axi_clk 494.5 ps, +5.0 ps from clk (pass)
        port registers -21.2 to +18.9 ps (pass); SRAM lead 85.5 to 104.3 ps (pass, 80 to 110)
    FF  clk 288.0 ps mean, 43.3 ps skew; axi_clk 287.5 ps, -0.5 ps from clk (pass)
        P1 port registers -9.5 to +26.2 ps (pass, 30); SRAM lead 68.7 to 98.0 ps (pass, at least 50)

Every clock target of the plan and of sign-off is met. Clock-pin slew at TT
passes with 0.9 ps to spare. The worst pin is on ``clknet_4_9__leaf_clk_regs``,
one of the moved leaves: its six registers themselves span x = 189.0 to
284.2 um, so its buffer, now at their centre (259.2, 57.4) um, still lies
about 70 um from the farthest. A split of such a leaf into two buffers would
give margin; the tree stage builds none. Hold and setup after the round are
in the hold record.
