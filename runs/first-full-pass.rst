First full pass
===============

``make signoff`` runs in a clean clone of the repository (``git clone``, an
empty ``HOME``, ``build/`` a plain folder inside the clone). Each stage is
built from committed files in that clone. The clone is brought forward with
``git pull``, and a stage runs again only where the content of its inputs
changed.

The first attempt was stopped in detailed routing. The second finished: the
flow reached GDS, and ``signoff run`` gave its verdict. The sign-off command
and the own checks then ran once more, at a commit that changed only the
sign-off configuration and scripts, with every stage of the flow reused.

=======================  ==========  ==============================================
Stages                   Commit      Note
=======================  ==========  ==============================================
synthesis to placement   d469dcf     inputs unchanged up to b0a6e65
clock tree               7cb55e3     same database as at c2e142d (equal digest
                                     of ``4_1_cts.odb``)
global and detailed      12f68df     layer adjustments of ``flow/pre_global_route.tcl``;
route, finishing                     no timing repair after the global route
sign-off command and     12f68df     SIGNOFF FAIL
own checks
sign-off command and     b0a6e65     flow reused; see "Second sign-off run" below
own checks, again
=======================  ==========  ==============================================

Layout
------

``runs/final-layout.png`` shows the final database of the second attempt
(the DEF that ``signoff`` exported, drawn by ``scripts/layout_picture.py``):
cells in blue, SRAMs in grey, M7 in orange (straps and signal wires).

.. image:: final-layout.png

First attempt: detailed route stopped
-------------------------------------

Route stage at 712e48a, with the platform's layer adjustment of 0.25 on
every layer. The global route had no overflow. Detailed routing ran on 8
threads; its first iteration took 60 minutes and ended with 30,287
violations, 18,400 of them on M2, mostly end-of-line keep-outs beside cell
pins. The run was stopped in the second iteration.

.. code-block:: text

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   1727      0    348      0    243      0     27      0      5      0      0
    Metal Spacing        0    753      0   1071      0    650      0    207      0     15      0      2
    Recheck             18   4451      0   2696      0    911      0    264      0     49      0      2
    Short                0   2703    106    792     15    651     61    198     24    175      4      0
    eolKeepOut           0   8766      0   1253      0   1076      0    132      0     15      0      0

Fix (12f68df): ``flow/pre_global_route.tcl`` sets the global route's layer
adjustments to 0.6, 0.45, 0.3 and 0.1 on M2, M3, M4 and M5 to M7, so that
through-wires leave M2 and M3 for M5 and M6. Judged first on a global route
of the same clock-tree database (2 threads, outside the flow): 0 overflow,
wirelength 1,044,619 um against 1,044,707, M2 demand 186,510 against 343,207.

Second attempt: route and finishing
-----------------------------------

Global route (6.7 minutes), no overflow on any layer:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              513429        186235           36.27%             0 /  0 /  0
    M3              949741        307545           32.38%             0 /  0 /  0
    M4              953152        368045           38.61%             0 /  0 /  0
    M5             1522098        337840           22.20%             0 /  0 /  0
    M6             1363382        354389           25.99%             0 /  0 /  0
    M7             1433862         61502            4.29%             0 /  0 /  0
    Total          6735664       1615556           23.99%             0 /  0 /  0

Detailed route, 8 threads, 2 hours 12 minutes in all, peak memory 33 GB:

=========  ==========  ==========
Iteration  Minutes     Violations
=========  ==========  ==========
0          42.7        20,863
1          56.6        1,810
2          23.6        906
3          8.2         9
4          0.4         0
=========  ==========  ==========

The flow step of ``make signoff`` (route, fill, final report and GDS after
the tree stage) took 9,213 s.

Verdict of the sign-off command
-------------------------------

``signoff run signoff/tcam_stage.toml`` at 12f68df, 1,975 s with 8 jobs:

.. code-block:: text

    SIGNOFF FAIL tcam_stage (not signed off): 22 passed; failed: structure, ir, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

=============  ======  ===========================================================
Check          Result  Figure
=============  ======  ===========================================================
design, bench  pass    bench 16 of 16
coverage       pass
mutants        pass
gatesim        pass    synthesized and final netlists, four starts each
size           pass    57,010 synthesized cells
equiv, rtl     pass    compared with ``scan_en`` = 0
structure      fail    [[allow]] named the unread AXI inputs as bus ranges, which
                       match nothing (mended in 4be1cba)
crossings      pass
placement      pass
macros, grid   pass
routing        pass
drc            pass    the deck ran on 130 of the die's 648 windows; 48,006
                       markers in 15 rules that stock blocks break too, not judged
lvs            pass    traced metal and vias to the cells' pins (no ASAP7 deck)
parasitics     pass
corners        pass
slack          fail    setup met in both modes at every corner, worst +62.1 ps at
                       SS; hold misses at every corner, worst -147.6 ps at FF
                       (1,203 endpoints, 68.6 ns in all)
clocks         fail    port skew met; clock-pin slew up to 141.2 ps at TT
                       (limit 60), 41 pins
electrical     fail    slew up to 1,548 ps on the ``scan_en`` tree; 27 ports
                       without a buffer
power          pass    132.7 mW on the workload at TT
ir             fail    VDD 2.20%, VSS 6.82% (limit 2%)
sdc,           pass
constrained,
exceptions
goals          pass    1.0 lookups/ns, 7 cycles, 132 free cycles
record         error   no ``runs/signoff.csv`` yet
=============  ======  ===========================================================

Every failing item stands in ``signoff/pending`` with its figure and what is
known of its cause.

Own checks
----------

=========================  ======  ===============================================
Step                       Result  Figure
=========================  ======  ===============================================
Scan shift, every chain    pass    16 chains of the final netlist (283 s)
Four-state reset           pass
Floorplan on the final     pass    pins, outline, macros, layers, chains
database
Cells and SLVT share       pass    61,057 cells, 10,421 flops, SLVT 0.5% (limit 25%)
Clock report SS and FF,    fail    could not run: the steps read ``slow.spef`` and
bus plan                           ``fast.spef``, and signoff writes ``SS.spef``,
                                   ``FF.spef`` and ``TT.spef`` (mended in 50baa43)
=========================  ======  ===============================================

Second sign-off run
-------------------

At b0a6e65 the clone ran ``make signoff`` again. Every flow stage's digest
was unchanged, so the flow step reused the database (0 s), and the sign-off
command and own checks ran on it. The commits since 12f68df mend the
``[[allow]]`` names, the parasitics' file names in the own checks and the
hand-off, and add ``signoff/pending``.

.. code-block:: text

    SIGNOFF OPEN tcam_stage (not signed off): 23 passed; open: ir, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``structure`` passes now, and every other figure equals the first run's.
``make signoff`` still fails, since only SIGNOFF PASS passes.

=========================  ======  ===============================================
Own check                  Result  Figure
=========================  ======  ===============================================
Scan shift, every chain    pass    16 chains, 10,421 flops, each at its traced
                                   length and polarity (226 s)
Four-state reset           pass
Floorplan on the final     pass
database
Cells and SLVT share       pass    61,057 cells, SLVT 0.5%
Clock report at SS         fail    see below
Clock report at FF         fail    see below
Bus plan                   pass    ``doc/bus_plan.rst`` rewritten from the routed
                                   database with the SS parasitics
=========================  ======  ===============================================

Clock report on the extracted parasitics of the sign-off run:

=============================  ==================  ==================
Figure                         SS                  FF
=============================  ==================  ==================
``clk`` mean, skew (ps)        697.0, 84.5         399.5, 62.4
``axi_clk`` mean, skew (ps)    674.0, 53.8         341.2, 46.7
``axi_clk`` - ``clk`` (ps)     -22.9 (fail)        -58.3 (fail)
P1 port registers (ps)         -22.3 to +42.4      -31.7 to +19.2
                               (68 of 517 fail)    (1 fails)
P7 port registers (ps)         -29.7 to +4.5       -24.2 to +4.2
AXI port registers (ps)        -19.3 to +29.4      -10.2 to +31.3
                                                   (2 fail)
SRAM lead (ps)                 49.5 to 128.2       51.4 to 90.9
                               (fail, 80 to 110)   (pass, >= 50)
Clock buffers, dummy loads     2,559, 989          2,559, 989
Hold buffers                   0                   0
=============================  ==================  ==================

- The SRAM leads on the extracted layout (49.5 to 128.2 ps at SS) differ
  from both the tree stage's figures (10.5 to 85.6 ps) and a fresh global
  route's (13.1 to 38.4 ps), record "Clock tree balance".
- ``axi_clk`` is ahead of ``clk`` at both corners after the route, by more
  at FF, which the hold misses of the crossings show.

Hand-off views
--------------

``make handoff`` then ran on the same final database in the clone (at
4afdb48, 4 threads, about 3 minutes). It wrote all nine views: GDS, LEF,
netlist, Liberty at SS and FF, the two SDC files, and SPEF at SS and FF,
copied from the sign-off parasitics. Those two SPEF files are identical,
since ASAP7 has one set of RC rules. The views carry the hold misses above.
