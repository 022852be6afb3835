Closure: electrical
===================

Before
------

``signoff run`` at b0a6e65 on the first full pass:

.. code-block:: text

    slew/*        59 pins over the 320 ps limit at SS, worst 1,548 ps at the
                  inputs of the 19 scan_en region buffers
    port_buffers  27 ports meet logic with no buffer or pad between:
                  scan_in[0], scan_in[10], scan_in[11], scan_in[12], scan_in[13] and 22 more

A session on that final database listed the 27: ``scan_in[0]`` to
``scan_in[14]``, whose nets reach the first scan flop of their chain, and 12
of the 16 ``scan_out`` ports, whose nets join the chain's last flop and its
functional loads.

Diagnosis
---------

- **scan_en.** The tree had leaves and region buffers, and one BUFx12f root
  beside the north pin drove the 19 region buffers across the whole die. Its
  buffers went in one ``insert_buffer`` at a time into a net of over 10,000
  pins, which took 1,036 s of the global placement step in CI (CI at 4afdb48).
- **Data nets.** The route stage made no repair (``SKIP_INCREMENTAL_REPAIR``),
  and data nets reached 443 ps after the detailed route.
- **Scan ports.** The flow buffers its ports before global placement, when
  ``scan_in`` has no load and ``scan_out`` is tied off. The stitch after
  global placement joined ``scan_in`` to the first flop directly. Where the
  timing-driven placement's repair had removed the tie's port buffer, it
  joined ``scan_out`` to the last flop's net.

Fix
---

- ``flow/scan_enable_tree.tcl`` (a1b2866) builds the tree in the database by
  levels: leaves on 20 um tiles (up to 32 pins, BUFx4f), regions on 45 um
  tiles (up to 12 leaves), quarters on 90 um, halves on 180 um, a centre
  buffer and the root, so that no net spans much more than a tile of its
  level. On the flow's placement (ef471ac):

  .. code-block:: text

      scan_en tree: 10639 pins, 402 / 49 / 8 / 2 / 1 buffers from leaves to centre, 1 root

  It takes about 2 s; global placement took 17 min 22 s in all.
- The same script gives every scan port that lacks one a BUFx2 2 um inside
  its pin (9e42dad, ef471ac). On the flow's placement that was 32 buffers:
  all 16 ``scan_in`` and all 16 ``scan_out``. A first version marked the
  scan port buffers do-not-touch; the placement's design repair then stopped
  (RSZ-3006) where it could not buffer a net with such a load, so they are
  not marked.
- ``flow/global_route_repair.tcl`` (508e2a7) runs ``repair_design`` on the
  global route. On a trial (first pass's placement, new tree), without a
  margin, it found 5 slew violations and inserted 9 buffers; after its fresh
  global route four data pins stood between 320.5 and 321.6 ps, and five SRAM
  branch delay buffers, at the far end of their tap nets, up to 393.9 ps.
  The repair now runs with a 10% slew and capacitance margin, before and
  after the hold repair (e6bcbf4), and the SRAM branches changed (clock-tree
  record).

After
-----

``make signoff`` of the second pass in a clean clone (flow at f934f2f):

.. code-block:: text

    port_buffers pass 0 ports meet logic with no buffer or pad between
    slew/func/SS fail 114 pins over; worst _69139_/A 0.4259 ns (at most 0.32), _69227_/A1 0.4258 ns (at most 0.32)
    capacitance/func/SS pass 0 pins over; worst _87518_/Y 9.494 fF (at most 23.04)

- The port buffers pass, and no ``scan_en`` pin is among the slew misses.
- 98 of the 114 pins are loads of one net, ``net11826``, driven by
  ``place11828`` (BUFx10 LVT). The route-stage repair left no slew miss on the
  global route, 10% inside the limit; after the detailed route this net
  stands at 425.9 ps. It is open: the next route-stage repair or an ECO on the
  routed database must split it.

Third pass
----------

The route stage of 9a0fb1b split the nets of more than 64 loads (169 buffers
in 119 nets), and the ECO stage repaired slew on the extracted routes of the
route stage's database, where 25 pins were over the limit (36 buffers in 27
nets, 9 cells resized). ``make signoff`` on the final database (flow at
7c6e231): no slew or capacitance miss at any corner or mode, worst slew
287.9 ps at SS against 320 ps; the port buffers pass.
