Per-slice copy of the rule index
===============================

The worst placed path of the first placement at 16 slices ran from the
engine's rule index through the bit-insert decode to an SRAM's write data
(-12.8 ps at SS, and -46.8 ps at global route during the tree stage's
repair). Commit 66d17c0 gave each slice its own registered copy of the index,
loaded one edge after the command's take and used no earlier than the second
edge after it. The bench, mutants (29 of 30, 19 of 20) and coverage (100%)
passed, and CI passed 5 of 5 on a clean clone of that commit.

Placement of that commit (``make place`` in the CI clone, then
``scripts/timing_report.tcl`` on ``3_place.odb``) came out worse:

.. code-block:: text

    worst slack max -135.1
    tns max -1251.5
    u_priority.index[5]$_SDFF_PP0_/QN (tcam_stage) res_index[5] (output)                -135.1
    columns[2].u_column.slices[0].u_slice.index_copy[2]$_DFF_P_/QN (fakeram7_64x256) columns[2].u_column.slices[4].u_slice.u_sram.u_macro/wd_in[237] (fakeram7_64x256)  -86.2
    columns[2].u_column.slices[0].u_slice.index_copy[2]$_DFF_P_/QN (fakeram7_64x256) columns[0].u_column.slices[4].u_slice.u_sram.u_macro/wd_in[237] (fakeram7_64x256)  -67.4

Diagnosis
---------

- Synthesis merged the sixteen equal copies into one register, in column 2,
  so one copy drove the decoders of every slice, including those of column 0
  about 250 um away. The copy moved the long wire into the same cycle instead
  of removing it.
- The result outputs lost 135 ps on an ``INVx1`` driving 25 fF. Placement
  runs no timing repair, so this path depends on where the placer puts P7 and
  is repaired in the tree stage.

Decision
--------

We reverted the change (commit 7af9b30), which restores the structure that
placed at -12.8 ps. A copy that helps needs registers that synthesis keeps
apart, for example one per column kept by an attribute that the flow honours,
and its placement checked before it lands.

================================  ===========  ===========
RTL                               Placed WNS   Placed TNS
================================  ===========  ===========
engine register (36b7fab flow)    -12.8 ps     -13.8 ps
per-slice copy (66d17c0)          -135.1 ps    -1251.5 ps
================================  ===========  ===========

Kept copies (commit c08c66c)
----------------------------

Each slice now registers both the index and the write source of the
write-data mux, in one ``always_ff`` block marked ``(* keep *)``. Synthesis
keeps them apart: the netlist holds 128 index flops (eight in each of 16
slices) and 16 write-source flops. The write source is registered from the
engine's ``sram_reading`` term at the same edge as the engine's own register
was, so its timing is unchanged.

Placement from a clean clone at commit d469dcf (``make place``, then
``make report-3_place``), with ideal clocks at SS:

.. code-block:: text

    worst slack max 132.0
    tns max 0.0
    3_place.odb cells 57509 without_buffers 50987 flops 10421 area_um2 7956 slvt_pct 0.0 macros 16

No path to an SRAM's write data is among the worst 40 of any group.

================================  ===========  ===========
RTL                               Placed WNS   Placed TNS
================================  ===========  ===========
engine register (36b7fab flow)    -12.8 ps     -13.8 ps
per-slice copy, merged (66d17c0)  -135.1 ps    -1251.5 ps
kept copies (c08c66c)             +132.0 ps    0 ps
================================  ===========  ===========

The placement of c08c66c also has the ``scan_en`` buffer tree and lets the
repairs size scan flops, so the gain is not the copies' alone.
