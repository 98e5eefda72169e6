=======================================================
Eco-3: the ECO stage's repair on full-1's routed layout
=======================================================

Eco-3 runs the ECO stage of commit 7b30322 on full-1's routed and filled
database, eight threads, through ORFS's ``make run``. The script was run in
two parts, cut where the detailed route begins (``5_4_eco_guided.odb`` in
between), so that the detailed route could wait until sign-off of full-1,
which was running beside it, had freed its memory. The parts are the
stage's own lines with only that cut.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - ECO stage on full-1 (SS, OpenRCX parasitics at both corners)
     - setup WNS
     - setup TNS
     - hold WNS
   * - extracted, before the repair (global route: -21.0 / -0.44 ns / -2.9)
     - -92.0 ps
     - -31.8 ns
     - -2.1 ps
   * - repair's own last figures, before legalization
     - +0.001 ps
     - 0
     - +0.86 ps

Slew and load came first: 1,325 nets were over their limits, and
``repair_design`` inserted 1,300 buffers and resized 271 cells in 55 s. The
setup repair then found 1,152 failing endpoints and met them all in 2 min 47
s, resizing 954 cells (677 of them to a faster Vt), cloning 15 and swapping
pins on 46. Hold repair found 484 failing endpoints and inserted 464 delay
cells in 20 s, ending with RSZ-0064 (a few endpoints kept within the 5 ps of
setup margin that it holds).

In all 2,280 cells were added or reshaped and 507 swapped to another Vt in
place. Legalization moved them 1,729 um in all and 12.0 um at most, and 4,325
nets got new guides from their own global route in 7 s.

Of the pins over the 100 ps slew limit before the repair, 75 are the inputs
of the tree's leaf buffers (``clkbuf_leaf_27_clk_regs/A`` at 252.5 ps), and
``repair_design`` leaves clock nets alone, so they are still over after it.

Not run: the detailed route, fill and final extraction of the ECO stage,
since full-1's detailed route had taken 2 h 41 min at 14 threads and 36 GB,
which did not fit beside sign-off in what was left of the session. The
figures after the repair rest on wire-load estimates for the nets that it
changed (EST-0027), not on a route.
