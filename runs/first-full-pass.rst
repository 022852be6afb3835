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

Detailed routing with 8 threads was in its first iteration at 70% with
13,595 violations after 40 minutes. Its result, GDS and the sign-off verdict
are not yet recorded here.
