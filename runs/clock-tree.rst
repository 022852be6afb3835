Clock tree balance
==================

The first clock tree (flow at 36b7fab) met setup with placement parasitics,
but it could not be routed. Hold repair after the global route started from
3,461 failing endpoints and a worst slack of -154.5 ps, and it had gained
33 ps after 110 iterations, when the run was stopped:

.. code-block:: text

    [INFO RSZ-0046] Found 3461 endpoints with hold violations.
    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -154.483 | -74474.695 | columns[0].u_column.slices[4].u_slice.hold_group[1].hold_part[59]$_DFF_P_/SI
          110 |       0 |     149 |            0 |    +0.2% | -121.701 | -64927.781 | u_rule_engine.rule_value[82]$_DFF_P_/D

Diagnosis
---------

We measured each clock gate's input and the mean of its flops on that tree
database at SS, first with placement estimates and then on a global route.

- The tree builder puts the 148 gates of ``clk`` on a tree of their own (its
  log says ``Clock net "clk" for macros has 148 sinks``), clustered in
  fours over up to 94 um, and builds the branch below each gate apart.
- With placement estimates the gate inputs spread from 404 to 626 ps and the
  branch means from 590 to 772 ps.
- On the global route the same branches came out 11 to 141 ps later than
  the estimate, and most of it was on the nets to the gates. Balancing by
  estimate can therefore not hold the skew that the route sees.
- The worst hold paths were scan shift paths between branches and the
  crossings from ``axi_clk`` into gated ``clk`` branches.

Fix
---

``flow/post_cts.tcl`` now balances on a global route (commits 292d6a5 to
c2e142d):

- A delay buffer chain goes in at each gate's clock input and at each leaf
  buffer of free-running flops, until every branch mean is within 8 ps of
  the latest branch of its clock. The route follows each round incrementally.
- Buffers at the ``axi_clk`` root then bring its mean to that of ``clk``.
- The SRAM branches are tapped before the global route, on placement
  estimates, because a pin connected during the incremental route stopped
  the resizer with EST-0104. They are planned 150 ps early, and delay buffers
  on the global route set the lead.
- Timing repair moved to the route stage. In the tree stage's session the
  resizer stopped with EST-0104 after the incremental routes, even on a fresh
  full route.

On the placement of the clean clone at d469dcf, at SS on the global route:

.. code-block:: text

    Branch balance: 236 branches, latest mean 744.4 ps (clk), 503.4 ps (axi_clk)
    Branch balance: branch means 451.1 to 744.4 ps before
    Branch balance: 714 delay buffers in 2 rounds, branch means 496.7 to 759.3 ps after
    axi_clk root: 7 delay buffers, -2.4 ps behind clk

=============================  ==================  ==================
Figure at SS, global route     Before the balance  After the balance
=============================  ==================  ==================
Branch means, both clocks      451 to 744 ps       497 to 759 ps
Latest ``clk`` branch          744 ps              within 8 ps below,
                                                   15 ps above
``axi_clk`` mean against clk                       2.4 ps later
Delay buffers                  0                   714 and 7
=============================  ==================  ==================

The lowest branch means after the balance belong to ``axi_clk``, before its
root buffers.

Two faults of the first versions, found on that database:

- A generalized arrival lookup also returned ``axi_clk`` times, so the SRAM
  tap search took ``axi_clk`` tree nets for nine of the sixteen SRAMs.
  Commit c2e142d reads ``clk`` alone for taps and leads.
- Their SRAM leads came out 44 to 98 ps at SS against the planned 95.

The tree of the first full pass
-------------------------------

``make signoff`` in a clean clone, tree stage at c2e142d, on the placement of
d469dcf, at SS on the global route:

.. code-block:: text

    Branch balance: 236 branches, latest mean 767.6 ps (clk), 452.4 ps (axi_clk)
    Branch balance: branch means 415.2 to 767.6 ps before
    Branch balance: 604 delay buffers in 3 rounds, branch means 444.5 to 783.5 ps after
    axi_clk root: 10 delay buffers, -3.6 ps behind clk
    SRAM clock lead at slow: 10.5 to 85.6 ps ahead of the mean flop (773.3 ps)
    SRAM clock lead at fast: 19.0 to 76.7 ps ahead of the mean flop (440.3 ps)
    worst slack max -19.12
    worst slack min -188.36
    tns max -68.57

The route stage then found no setup miss after its design repair, and 3,086
hold misses at up to -151.2 ps (TNS -69.8 ns), led by the ``axi_rst_n``
synchronizer input. The resizer mended them one endpoint at a time, about 340
buffers in its first ten minutes, so commit 712e48a routes this pass without
that repair, and the hold misses stand in the sign-off run.

- The SRAM leads fall short. On a fresh full global route of the written
  tree database (2 threads, outside the flow), every SRAM branch holds 10 to
  16 delay buffers, and the leads are 13.1 to 38.4 ps at SS against a mean of
  773.9 ps. So every branch was early when it was tuned, and the tuning's
  incremental route read it about 50 ps earlier than a fresh route does. The
  delay buffers of a branch are inserted at one point beside the SRAM pin and
  spread by the legalization afterwards, which the tuning does not see.
- The hold misses come from skew at FF: the tree is balanced at SS only.

Hold at FF on the tree database
-------------------------------

A fresh global route of the first full pass's tree database at FF (outside
the flow, 4 threads, no hold margin) gives the means and the hold misses by
kind of endpoint:

.. code-block:: text

    axi mean 391.3 clk mean 440.8
    worst slack min -119.0
    tns min -57494.8

=============================  =========  ===========  ============
Endpoints                      Misses     Worst (ps)   Total (ps)
=============================  =========  ===========  ============
Header station data            768        -62.4        -27,368
Engine rule copy (from AXI)    286        -119.0       -21,588
SRAM inputs                    248        -29.7        -2,828
Crossbar selects and tenants   117        -55.6        -3,338
Other data pins                82         -89.4        -1,108
Scan inputs                    38         -73.9        -1,058
AXI registers                  6          -46.0        -204
All                            1,545      -119.0       -57,495
=============================  =========  ===========  ============

- ``axi_clk`` is 49.5 ps ahead of ``clk`` at FF, although the root buffers
  put it 3.6 ps behind at SS. The 50 ps hold uncertainty between the clocks
  comes on top, so every crossing into the engine's rule copy misses.
- The station misses are paths from one header station to the next, with no
  logic between them, where the branches of neighbouring stations differ at
  FF.
- The flow's own repair counted 3,086 misses because it holds a 15 ps margin.

Open
----

- The balance is made at SS. Delay buffer chains and wires scale differently
  to FF, so the branches are not equally balanced there. With placement
  estimates at FF, the ``axi_clk`` reset synchronizer's first stage sat
  126 ps after the reference register, and a staged-rule crossing missed
  hold by 111 ps. The route stage's hold repair and sign-off at FF judge it.
- The insertion delay is about 750 ps at SS, and the delay buffers cost area
  and clock power.

Development runs for the next tree
----------------------------------

These runs are outside ``make signoff``. Each read a database of the second
full pass (clean clone at 12f68df) in a build folder of its own, with 4
threads, and judged the tree on a fresh global route.

**Sinks of the balanced tree.** On the route stage's global route
(``5_1_grt``), each register clock pin at both corners:

=============  ======================  ======================
Clock          SS (ps)                 FF (ps)
=============  ======================  ======================
``clk``        742 to 835, mean 788    413 to 479, mean 453.5
``axi_clk``    769 to 861, mean 788    378 to 462, mean 390.5
=============  ======================  ======================

So the balance holds the two means together at SS, and ``axi_clk`` is 63 ps
ahead at FF. Within each clock the sinks still spread by about 90 ps: the
balance works on branch means, and the leaves of one branch differ.

**Two worst hold paths at FF** on the same database:

- ``u_axi_regs.stage_index[5]`` to ``u_rule_engine.rule_index[5]``: launch
  clock 364.7 ps, capture clock 507.4 ps, 50 ps inter-clock uncertainty,
  slack -89.3 ps. Its setup slack at SS is +516.1 ps.
- ``axi_rst_n`` to ``u_host_reset.first_stage``: the input delay counts from
  the mean ``axi_clk`` arrival (362.3 ps), and that register's clock arrives
  at 491.3 ps, so hold misses by 144.0 ps. It is a port register, which
  sign-off holds to 30 ps of the mean.

**Hold repair on the global route.** ``repair_timing -hold -hold_margin 15``
on ``5_1_grt`` with global-route parasitics (no incremental route):

.. code-block:: text

    [INFO RSZ-0046] Found 3466 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -204.528 | -94700.727 | u_host_reset.first_stage$_DFF_P_/D
          880 |      84 |       1 |            0 |    +0.5% | -89.362 | -19535.600 | u_rule_engine.rule_index[5]$_DFF_P_/D
         2930 |     123 |      11 |            0 |    +1.2% | -89.362 | -17144.682 | u_rule_engine.rule_index[5]$_DFF_P_/D

It removed four fifths of the total in about five minutes, then made no
progress on ``rule_index[5]`` for ten more, and was stopped. Why it leaves
that endpoint, with 516 ps of setup slack, is not yet known.

**Stock tree by buffer.** The tree builder alone (no balance, no SRAM
branch) on the placement, at SS and FF on a global route:

=============================  =========================  =========================
Register clock pins            Stock pick (BUFx24, RVT)   ``-buf_list`` BUFx12f, LVT
=============================  =========================  =========================
``clk`` at SS                  473 to 660, mean 592       351 to 515, mean 449
``clk`` at FF                  260 to 375, mean 337       198 to 323, mean 261
``axi_clk`` at SS              415 to 464, mean 438       297 to 350, mean 328
=============================  =========================  =========================

- The builder chose BUFx24 for root, sinks and every level. BUFx12f in LVT
  takes 140 ps off the mean insertion at SS, with the same spread, which the
  clock gates' branches make.
- ``-balance_levels`` gave a database identical to the one without it.

What the next tree takes from these:

- LVT clock buffers, and delay buffers of the same flavour, so that a
  branch balanced at SS stays nearer balance at FF.
- Registers on port paths balanced to the mean, and the leaves of each
  branch, not only its mean.
- Hold repair with global-route parasitics, where it is fast, with the
  stalled endpoints mended by delay buffers placed by script.
