=========================================
place-03: logic on both sides of the rows
=========================================

A fresh global route of a later placement (52,972 cells) read -0.758 ns of
worst setup slack and -115.2 ns in total at the slow corner, where the placed
design's own estimate had shown +0.51 ns.

The failing paths ran between lane logic that global placement had spread on
both sides of a macro row, for example the run FIFO of one lane partly in its
own band and partly under the next band's macros. Their wires detoured round
the 700 um code buffers. The layout picture showed the same: lane cells drawn
into the channels and across band edges.

The fix went into the next run. Global placement now runs inside one region per
lane band and one for the register file, the remap table and the run editors at
mid-height of the west column. Each gate takes the region most of its
neighbours belong to, because only registers keep their module names in the
netlist. The regions are removed after global placement, so that repair and
clock buffers can go anywhere. The central and east channels beside each macro
row are capped at 30% density.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - WNS, route estimate (ns)
     - TNS (ns)
   * - place-03, no regions
     - 52,972
     - -0.758
     - -115.2
   * - place-07, regions and channel caps
     - 51,243
     - +0.395
     - 0

With the regions, the remap region straddles the lane 1 / lane 2 boundary, so
its local wiring now counts as crossing nets there (272 to 1,171 per boundary
in place-07). Those are not band-to-band traffic, and overflow stayed at zero.
