====================================================
Placement with the slices held beside their banks (place-4)
====================================================

Run place-4 is the flow of commit 808defc's RTL with the placement regions of
``flow/scripts/regions.tcl``. Place-3 had shown that timing-driven global
placement can spread one pair's slice logic over the whole core, so each bank
pair now has a region, its column of the row from the metadata macros' top
edge to 12 um above the row, and the two metadata slices have the column
under their macros. The picture shows the result: the slices (blue) form a
band around the row and the metadata slices (green) a column under it.

.. image:: place/phv_file_placed.png

Three things had to be found on the way, each in one failed run.

* The regions were inclusive, but global placement keeps every other cell out
  of any region and counts a fixed cell into a region only if the cell is in
  the region's group. It also adds every placement blockage of the core into
  each region's fixed area, which gave a negative target density. The macros
  now join their pair's group, and the soft blockages of the pin channels,
  which lie inside the regions, are removed before global placement.
* A first band of 9 um below the row reached over the metadata macros, which
  are in another group, so global placement put pair 4's cells on them and
  the detailed placer could not legalize them (DPL-0017). The pair regions now
  start at the metadata macros' top edge.
* Region edges off the row grid left 23 metadata cells on rows that an edge
  cut, and the detailed placer's region check failed them (DPL-0033). Edges
  are now snapped to the site and row grid.

The scan stitching also stopped once (FLW-0843), because the cut for the
``reg_clk`` flops fell one flop before the end of chain 8 and left a last
segment of one synchronizer flop. The cut is now made only ahead of a flop that
may end a segment.

Results
=======

Synthesis gave 63,481 cells (12,859 um2), about 3,200 more than the RTL of
place-2. Most of the difference is the update lane merge, which is now a
module of its own and, with hierarchical synthesis, no longer merges with the
slice's write multiplexer. The core is 217.94 x 136.62 um at 45.7% starting
utilization, and the design area after placement is 15,323 um2 (51%).
Global placement took 20 minutes, resizing 6 and detailed placement 9. The
floorplan check passes (every slice cell of the groups inside its region).

Placed timing at SS with ideal clocks and placement parasitics (OpenSTA on
``3_place.odb``), before any setup repair, which the flow makes after the
clock tree:

::

   worst slack max -200.97
   tns max -17921.72
   bank_slice[4].slice/bank/macro/wdata_in[63]  811.80  1012.77  -200.97 (VIOLATED)
   bank_slice[4].slice/bank/macro/wdata_in[62]  811.80   994.61  -182.81 (VIOLATED)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - place-2
     - place-3
     - place-4
   * - Worst endpoint
     - +9.6
     - -1,104.5
     - -201.0
   * - Lane broadcast (update register to the slice)
     - 434 ps of buffers
     - spread over the core
     - 236 ps
   * - Register read-back into ``core_rdata``
     - +182 (crossing bound)
     - -205
     - ordinary core path, not among the worst

The lane broadcast is now short, and the misses are inside the merge logic of
one slice, where ten levels of small cells (OR5x1, NAND2x1 at 100 ps of slew)
sit spread over the region. The target for this stage, within about 5% of the
period with ideal clocks, is missed by about 155 ps. The same logic on a copy
of this placement met setup after the clock tree with 59 resized cells and 5
buffers (WNS +0.1 ps before detailed placement, -31 ps after it), so the miss
is one of cell sizes, which the flow repairs only after the tree.

Global routing of that copy then overflowed at the top edge of the bank row
between pairs 4 and 6 (261 gcells after ten extra iterations at a 10% reserve
above M3), where the slices' read data leave the row and only M5 and M7 run
over the macros. The reserve above M3 is now 5% (``flow/scripts/route.tcl``).

The CI run of commit 3164d43 (``.ci/run`` from a clean clone, empty HOME)
passed every step it checks and placed the design exactly as this run did: the
same worst slack (-200.97 ps) and TNS (-17,921.72 ps) on the same endpoint.
With the regions, the placement no longer depends on where timing-driven
placement happens to settle a slice. The CI run took 48 minutes 56 seconds,
of which global placement was 17.5 minutes, against the 20 minutes aimed at
for the whole run.
