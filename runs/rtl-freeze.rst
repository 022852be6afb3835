RTL freeze
==========

The RTL is frozen at commit c08c66c. The runs of the first full pass ask for
no further RTL change:

- Placement at SS with ideal clocks has +132.0 ps of setup slack and no
  negative path (record "Per-slice copy of the rule index", section Kept
  copies).
- After the clock tree, the route stage's global route found no setup miss
  once its design repair had run (record "Clock tree balance").
- The open misses are hold at FF and the SRAM clock lead. Both come from the
  clock tree's balance, which is a flow matter.

The crossings from ``axi_clk`` that the earlier placement showed short (the
``rule_valid`` clear decoded from the staged index, 8.4 ps, and the crossbar
selects, 5.8 ps) have no setup miss at this global route either, so they
stay in the RTL as they are.

After the freeze, an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Outline
-------

The floorplan of the frozen RTL, at 52% starting utilization (clean clone,
stage built at d469dcf, ``2_1_floorplan.log``):

.. code-block:: text

    outline: cells 7840.5 um2 (759.7 of it for scan), macros 24897.6 um2, about 9722 taps
    outline: die 359.640 x 179.820 um, core 357.480 x 177.660 um, utilization 52.0%
    floorplan: 16 SRAMs in 3 columns, channel 39.33 um (at least 16.19 for 520 pins a side)
    floorplan: west strip 24.00 um, east strip 16.00 um, bands 18.63 um

===============  ============
Figure           Value
===============  ============
Die width        359.64 um
Die height       179.82 um
Core width       357.48 um
Core height      177.66 um
die_area_um2     64,670.46
core_area_um2    63,509.90
===============  ============

The outline is 2.3% larger in area than that of the placement record
"Floorplan, placement and clock tree at 16 slices" (356.40 x 178.20 um),
because the per-slice copies and the ``scan_en`` tree add cells. The locked
limits do not hold the outline, so it is declared here and in the README.
