Release 1.2: clock root balance and the full build
==================================================

Before
------

The 1.2 candidate (flow at 336d15f, record in ``area-recovery.rst``) passed
``signoff run`` but failed the own clock report: ``axi_clk`` arrived 19.2 ps
ahead of ``clk`` at SS and 13.3 ps at FF, against 10 ps. It held 1,554 hold
cells against the target of 1,500.

Cause of the clock miss
-----------------------

``scripts/clock_report.tcl`` was run on the candidate's databases with the
global-route estimate that each holds, and on the final database with the
sign-off parasitics:

=====================================  ===========  ===========  ===========
Database and parasitics                ``clk``      ``axi_clk``  difference
=====================================  ===========  ===========  ===========
tree stage, its own global route       513.0 ps     515.9 ps     +2.9 ps
route stage, fresh global route        517.3 ps     520.6 ps     +3.2 ps
final, sign-off parasitics (SS)        494.3 ps     475.1 ps     -19.2 ps
=====================================  ===========  ===========  ===========

The port-register swaps of the tree stage did not move the balance. The
extraction did, by taking 45.5 ps off the ``axi_clk`` mean and 23.0 ps off
that of ``clk``. ``axi_clk`` is the shorter tree, and the balance gave its root
two chains of 20 and 13 stacked ``BUFx12f_ASAP7_75t_L``.

Fix
---

Each ECO round now balances the two roots on the extracted routes
(``balance_clock_roots`` in ``flow/clock_fixes.tcl``). One buffer in every
root chain of the earlier clock takes the next slower threshold flavour, a
level at a time, until the means at SS and FF average within 3 ps. The
footprints stay, so no wire changes. On the candidate's route-stage database
it swapped four buffers to RVT:

============================================  ================  ================
Figure (ECO session, extracted)               before            after
============================================  ================  ================
``axi_clk`` minus ``clk`` at SS / FF          -19.3 / -13.5 ps  +2.6 / -6.4 ps
Hold endpoints below 5 ps at SS or FF         211               158
Hold misses at FF                             69                38
Setup at SS                                   +18.9 ps          +10.3 ps
============================================  ================  ================

The setup loss is on the paths from the ``axi_clk`` crossbar selects to the
``clk`` key registers, which now launch later.

Tree stage on the route stage's layer adjustments (taken back)
--------------------------------------------------------------

The P1 registers split in two on the candidate. At FF on the sign-off
parasitics, data groups 0 to 3 of station 1 sat 8 to 10 ps ahead of the mean
``clk`` arrival and took one ``HB4xp67`` on each header input, while groups 4
to 6 sat 12 ps after it and took two. The tree stage had put groups 4 to 6
about 1 ps ahead of the mean on its own global route, and the route stage's
fresh global route, before any repair, 13.6 to 15.7 ps after it. The tree
stage routes with the router's default layer adjustments and the route stage
with those of ``flow/pre_global_route.tcl``.

The fresh clone of the full build below ran the tree stage with the route
stage's adjustments (b4819ab). The tree's own route then put groups 4 to 6
at -8.6 to -7.2 ps at FF, and the fresh global route at +3.8 to +5.9 ps, which
still needs two cells for each of those header inputs. The route stage found 1,003 hold endpoints
against 883 and placed 1,438 hold cells against 1,319, so the run was stopped
as its detailed route began and the change was taken back (b0c6083). Why the
endpoints rose was not traced.

ECO round 1 on the candidate's route (preview)
----------------------------------------------

The first ECO round of b0c6083 ran on the candidate's route-stage database
and parasitics up to its detailed route (4 threads), then stopped. It raised
the same five SRAM leads, swapped the four root buffers and placed 163 hold
cells at 158 endpoints, where the candidate's round placed 229 at 211. Setup
at SS stayed at +10.3 ps in the session.

Full build
----------

A fresh clone of 7c94d5c built synthesis to placement with ``make place``
(8 threads). It was then fast-forwarded to b4819ab for the trial above, and
after that to b0c6083. The placement digest is the same at all three, and the
tree stage's digest changed at each, so ``make signoff`` at b0c6083 built the
tree, route, ECO and final stages afresh and ran the sign-off command and the
own checks. No stage came from another checkout.

- Tree stage: its database is byte for byte the candidate's (same SHA-1), and
  so is the route stage's log: 883 hold endpoints below the margin at SS or
  FF, 1,319 hold cells, 0 router violations.
- ECO round 1: the four root swaps above, 163 hold cells at 158 endpoints,
  398 nets routed again with 0 violations.
- ECO round 2: no root swap (+2.7 ps at SS, -6.3 ps at FF), 1 hold cell,
  6 nets routed again with 0 violations.
- The flow took 15,167 s from the tree stage on, and the sign-off run
  2,346 s beside a ``signoff run --record`` of the same database.

Result
------

``make signoff`` gave SIGNOFF PASS (28 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults). Its ``record`` check compared the
figures with the candidate's ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS tcam_stage: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=8857.2 ... power_mw=132.37 period_ns=1 setup_slack_ns=0.009947 hold_slack_ns=0.002398 ...

   axi_clk - clk              +2.7              10  pass      (SS)
   axi_clk - clk              -6.2              10  pass      (FF)
   hold cells                 1485

=================================  ==============  ==============  ==============
Figure                             1.1             candidate       1.2
=================================  ==============  ==============  ==============
Cells                              66,505          62,847          62,778
Hold cells                         5,229           1,554           1,485
Cell area (um2)                    9,081.6         8,864.2         8,857.2
Power at TT (mW)                   133.2           132.4           132.4
Setup at SS (ps)                   +10.3           +17.7           +9.9
Hold at FF (ps)                    +3.0            +2.0            +2.4
``axi_clk`` - ``clk``, SS / FF     +5.0 / -0.5     -19.2 / -13.3   +2.7 / -6.2
=================================  ==============  ==============  ==============

Setup at SS fell from +17.7 to +9.9 ps because the ``axi_clk`` crossbar
selects now launch later. The worst path at SS in the ECO session ran from
``u_axi_regs.crossbar[6].select[1]`` to ``u_crossbar.key_group[0].key_part[55]``.

The own checks of ``make signoff`` passed: scan shift through all 16 chains
(10,421 flops, 913 shift cycles), the four-state reset simulation, the
floorplan check on the final database, the SLVT share (0.7% of 62,778
cells), the clock report at SS and FF, and the bus plan.

``signoff run signoff/tcam_stage.toml --record`` then ran in the working
checkout on the same database, beside the sign-off run of ``make signoff``.
It gave SIGNOFF PASS (28 passed, ``lock`` included) and wrote
``runs/signoff.csv``.

With that record committed, ``signoff run signoff/tcam_stage.toml
--release`` on the same database gave SIGNOFF PASS (29 passed, ``lock`` and
``record`` included), beside ``make handoff`` and ``make liberty-compare``:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tcam_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS: 72 port slacks in 4 mode and corner pairs agree within 0.1 ps      (make handoff)

- ``make handoff`` wrote every view, and the resolved constraints gave the
  project SDC's 72 port slacks (4 mode and corner pairs) within 0.001 ps.
- ``make liberty-compare``: the model's setup, hold and latest
  clock-to-output lie within 5.2 ps of the flat layout, and its earliest
  clock-to-output is 21.4 to 26.6 ps later (1.1: 22.5 to 27.0 ps).

``make bus-plan`` in ``make signoff`` regenerated ``doc/bus_plan.rst``: 750
hold cells on the west pins to P1 segment, against 3,176 buffers in 1.1.

The tree stage's disagreement with the route stage's fresh global route on
the west-edge P1 groups stays, and so do the two hold cells on each of their
header inputs. Setup at SS is thinner than the candidate's, on the crossing
paths that the root balance delays.
