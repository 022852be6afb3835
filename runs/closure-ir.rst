Closure: static IR drop
=======================

The limit is 2% of the 0.7 V supply per rail, with 4 mW per SRAM, as the
``ir`` check of ``signoff run`` measures it on the final database.

Before
------

The first full pass (flow at 12f68df, ``signoff run`` at b0a6e65) failed on
both rails. The check's own lines:

.. code-block:: text

    Net              : VSS
    Worstcase IR drop: 4.77e-02 V
    Percentage drop  : 6.82 %

    VDD: 2.20% (15.4 mV)

The maps below are drawn by ``scripts/ir_map.py`` (``make ir-map``) from the
voltages that the check wrote for each terminal. Green is no drop, red the
limit, and white marks terminals over it.

.. image:: ir-vss-before.png

.. image:: ir-vdd-before.png

- VSS: 177 terminals over 2%, 169 of them along one rail at y = 131.2 um
  from x = 100 to 266 um, 0.54 um below the bottom edge of the north SRAM row.
- VDD: 14 terminals over 2%, at the west ends of rows beside an SRAM column
  (x = 165.4 um, y = 91.5 and 146.1 um).

Diagnosis
---------

A drop that follows one rail, or the ends of rows, is a connection fault.
Reading the power grid of the floorplan database (``2_floorplan.odb`` of the
same run) showed both:

- The SRAM grid is defined with a halo of 1.08 um by 0.54 um around each SRAM,
  and the core grid puts no via inside it. The rail at y = 131.22 um lies
  exactly 0.54 um below the north SRAMs, so along their width it had no via
  stack up to M5: the rails above and below it had one at every M5 strap.
  Over each pair of SRAMs (66.5 um wide) the rail was fed only from the
  channels on either side, so its middle lay 33 um from the nearest via.
- The rows stop 1.08 um short of each SRAM column. The M5 straps are on a
  10.8 um pitch, so a row end can lie up to about 10 um from the nearest M5
  strap of its supply, and the cells there hang on 18 nm of M1 and M2 rail.

Fix
---

In ``flow/floorplan/pdn.tcl`` (commit 01adb5e):

- The SRAM grid's halo is 1.08 um to the west and east and 0 to the north
  and south, so the rail below an SRAM row gets its via stacks. On the new
  floorplan that rail has 33 stacks from M2 to M5, the same as the rails
  beside it.
- A pair of M3 straps (VDD and VSS, 0.09 um wide) runs the height of the core
  0.2 um inside each of the 9 row ends beside an SRAM. They join every rail at
  the row end and take their supply from the M6 straps that cross them every
  5.4 um.

After
-----

``make signoff`` of the second pass in a clean clone (floorplan at ef471ac,
``signoff run`` at f934f2f):

.. code-block:: text

    drop/VDD pass 1.2406 % (at most 2), 8.68 mV at columns[0].u_column.slices[4].u_slice.u_sram.u_macro (114.365, 155.232)
    drop/VSS pass 1.0423 % (at most 2), 7.3 mV at columns[0].u_column.slices[3].u_slice.u_sram.u_macro (41.735, 154.848)

No terminal is over 2% on either rail, and the worst drop now sits at SRAMs,
not on a rail.

.. image:: ir-vss-after.png

.. image:: ir-vdd-after.png
