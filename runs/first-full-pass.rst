First full pass
===============

``make signoff`` runs in a clean clone of the repository (``git clone``, an
empty ``HOME``, ``build/`` a plain folder inside the clone). Each stage is
built from committed files in that clone. The clone was brought forward with
``git pull`` between stages as the tree stage was mended, and a stage ran
again only where the content of its inputs changed:

=======================  ==========  ==============================================
Stages                   Commit      Note
=======================  ==========  ==============================================
synthesis to placement   d469dcf     inputs unchanged up to 712e48a
clock tree               c2e142d     third attempt (record "Clock tree balance")
global and detailed      712e48a     no timing repair after the global route
route, finishing
sign-off command and     712e48a
own checks
=======================  ==========  ==============================================

Layout
------

``runs/clock-tree.png`` shows the clock-tree database of this run
(``4_cts.odb``, written as DEF and drawn by ``scripts/layout_picture.py``):
cells in blue, SRAMs in grey, M7 straps in orange.

.. image:: clock-tree.png

Global route
------------

The route stage's global route (``5_1_grt``) had no overflow:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1034348        343207           33.18%             0 /  0 /  0
    M3             1401230        448927           32.04%             0 /  0 /  0
    M4             1068709        345908           32.37%             0 /  0 /  0
    M5             1327010        236752           17.84%             0 /  0 /  0
    M6             1051429        223153           21.22%             0 /  0 /  0
    M7             1097914         19650            1.79%             0 /  0 /  0
    Total          6980640       1617597           23.17%             0 /  0 /  0

Detailed route
--------------

Detailed routing ran with 8 threads. Its first iteration ended with 21,896
violations after about 65 minutes, and the second had reached 10% with 30,287
violations 15 minutes later, when the run was stopped. It did not finish, so
this pass has no GDS, no sign-off verdict, no ``signoff/pending`` and no own
checks on the final database.

.. code-block:: text

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 21896 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 30287 violations.

What the next pass needs:

- Time: the first detailed-route iteration alone took over an hour at this
  size on 8 threads, so a full ``make signoff`` needs more than one working
  session unless the route converges faster.
- Hold at FF and the SRAM lead (record "Clock tree balance"), which this pass
  left unrepaired.
