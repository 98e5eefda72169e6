=====================================================
Grt-7: repair at global route on the kept first route
=====================================================

Grt-6 showed that routing the whole design again after the repair at global
route undoes the repair. Grt-7 takes the flow of commit 110e987 (RTL of commit
4c99243) from main's placement with the M7 to M9 straps at 10.8 um through the
tree and the first global route, and then repairs on that route's parasitics
with ``flow/scripts/global_route_repair.tcl`` in its new form: only cells that
the repair adds or resizes are legalized (the others locked), and only their
nets are routed again, incrementally. The run was stopped by hand during the
hold repair, 2 h 17 min after it started, and wrote no database.

Clock tree
==========

The tree's repair ended at -38.2 ps setup and -46.7 ps hold (grt-6: -33.2 ps).
Hold repair started from 7,433 failing endpoints, inserted 109 buffers and
stopped with RSZ-0064, because it keeps 50 ps of setup slack. The clock
arrivals at the registers already spread from 174.4 to 538.0 ps at SS::

   174.40         network latency arrival/beat_entry[1].data[337]$_DFF_P_/CLK
          537.96  network latency bank_slice[12].slice/merge.pick[39]$_DFFE_PP_/CLK

The tree builder puts the 69 clock gates on a tree of their own ("Clock net
clk for macros has 69 sinks"), clustered by four, and the 1,011 free-running
registers on another, builds a separate tree under each gate, and balances
them at the end with delay buffers. More than nine tenths of the registers sit
behind gates.

First global route
==================

The denser straps take 5.8% of M7's tracks (666,289 derated resources against
707,047 on route-4's grid). The first route needed 24 extra iterations (grt-6:
17) and 38 min, and ended with no overflow and 1,480,129 um of wire (+2%).

On its parasitics setup was -662.9 ps (TNS -143.9 ns) and hold -235.5 ps. The
worst path is a header-in bit::

   485.00 1020.58 v input external delay        (reference register at 535.6 ps)
    98.69 fF  place52707/Y BUFx3    52.29 1144.01
            net52706      slew 1551.64   521.55 1665.56 v place52706/A
   ...
   arrival/beat_entry[1].data[481]$_DFF_P_/CLK 1255.67 (366.9 ps after the edge)
   -662.92 slack (VIOLATED)

and the routed tree is further apart than the estimated one::

   722.42 source latency key_xbar/key_data_reg[108]$_DFF_P_/CLK ^
  -358.38 target latency update/update_data[44]$_DFFE_PP_/CLK ^
   378.40 setup skew

The port budgets count from the mean clock arrival, so a port register clocked
170 ps before the mean loses those 170 ps from its input path.

Repair
======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Step
     - Setup (ps), TNS (ns)
     - Hold (ps)
     - Time
   * - before the repair
     - -662.9, -143.9
     - -235.5
     -
   * - repair_design (1,744 buffers, 255 resized, +1.5%), legalization, incremental route of 4,481 nets
     - -686.7, -252.5
     - -263.8
     - 27 min
   * - repair_timing, setup part (102 buffers, 2,011 resized of which 1,621 Vt swaps)
     - -269.2, -151.4 (1,766 endpoints)
     - not read
     - about 55 min
   * - repair_timing, hold part, stopped after about 100 moves
     - as above
     - -235.7 (2,614 endpoints)
     - 10 min

Legalization with the unchanged cells locked failed once (DPL-0036, six new
buffers in four bank slices with no free site near them), so the hook's
fallback let every cell move. Only 1,411 um of displacement resulted (26.2 um
at most), and the incremental route of the 4,481 touched nets ended with 3
gcells of overflow (``-allow_congestion``) inside the 27 minutes of that step. The route was
kept, as intended. Setup still got worse through repair_design, TNS by 109 ns,
which was not traced.

Setup repair stalled at -269 ps on the lane picks of bank slice 9
(``merge.taken``, ``merge.pick``), the port registers behind the slices' own
clock gates. The hold part then moved at about six seconds a move, because each
inserted buffer is routed again before the next timing update. At that rate its
2,614 endpoints would have taken several hours, so the run was stopped.

Findings
========

* The tree is the blocker. With 360 ps between the earliest and the latest
  register at SS, repair cannot reach the port budgets, and hold repair at
  global route is both large and slow. The port-register skew (sign-off
  allows 44.4 ps from the mean) and the general spread come from one cause,
  the gated subtrees' latencies, so the next flow change is in the tree stage.
* The incremental route after repair_design ended, unlike route-3's. Whether
  it keeps the repaired timing was not measured, because the run did not reach
  the end of the hook.
* Hold repair belongs after the tree, on estimated parasitics, with a tree
  whose skew lets it finish. Only a small remainder should be left for
  global route and the ECO stage.

Not run: detailed routing, the ECO stage and sign-off.
