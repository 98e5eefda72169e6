========================================================
Grt-6: the metadata pair lowered, through global routing
========================================================

Route-3 and route-4 left their last detailed-route violations, and a third
more global-route demand than elsewhere under the bank row, in the two mouths
where the 6 um channel between the bank row and the metadata pair meets the
pair's sides. Grt-6 moves the metadata pair down to one channel above the
core's south edge and takes the flow from the macro placement through the
clock tree, the global route, the repair at global route and the second global
route (flow of commit 7c1cdb1, RTL of commit 4c99243, eight threads). It kept
the grid of route-4; the denser M7 to M9 straps came after it.

Floorplan and placement
=======================

The pair now spans y = 8.17 to 36.17 um (12.34 to 40.34 before), which leaves
10.18 um between it and the row. The first placement failed in legalization::

   [INFO DPL-0034] Detailed placement failed on the following 43 instances:
   [ERROR DPL-0036] Detailed placement failed.

All 43 were buffers that the resizer had left over the middle of the bank row
(y = 63 to 65 um). They belong to no region, and the pair regions then reached
from 10 um under the row to 12 um above it, so the nearest free row lay 103 rows
away, beyond the detailed placer's 100. The pair regions now end 6 um under
the row as before, and the strip above the metadata pair is left free.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Route-2 (route-4's database)
     - Grt-6
   * - placed, functional paths, SS (placement parasitics)
     - -102.6 ps
     - -82.7 ps (``bank_slice[7]`` byte picks from ``upd_*``)
   * - after the tree's repair
     - -42.7 ps
     - -33.2 ps
   * - clk at port registers after the tree, SS (estimated)
     - not measured
     - 337.8 to 528.9 ps, 191.1 ps apart
   * - first global route
     - 0 overflow after 18 extra iterations, 30 min
     - 0 overflow after 17 extra iterations, 21 min
   * - wire after the first global route
     - 1,476,710 um
     - 1,447,571 um
   * - before repair at global route
     - -223.3 ps setup, -91.2 ps hold
     - -210.5 ps setup, -89.2 ps hold

Repair at global route
======================

The post-route hook (``flow/scripts/global_route_repair.tcl``) ran as in grt-4:

::

   repair_design -verbose          Took  657 seconds   +1.0%, 1,270 buffers in 746 nets
   repair_timing ... -hold_margin 10  Took 3217 seconds
     setup  final  -47.267  -114.4   departure/out_gate/icg/ENA
     hold   final  -53.133  -362.3   arrival/beat_entry[0].data[277]$_DFF_P_/SI
     [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   detailed_placement              75,398 cells, 0.6 um on average, 30.3 um at most, HPWL +6%

Setup came out 24 ps worse than grt-4's (-22.9 ps), at the clock gate of the
departure's output register, and hold at -53.1 ps on a scan input of the
arrival buffer, which the repair could not mend.

The second global route, from the repaired and legalized cells, converged
much faster than grt-4's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Overflowed gcells after extra iterations
     - Grt-4
     - Grt-6
   * - 5
     - 310
     - 151
   * - 10
     - 117
     - 63
   * - 15
     - 63
     - 20
   * - 20
     - 27
     - 1 (x = 143.6, y = 126.0 um, over the key crossbar)
   * - end
     - 4 after 30 (stopped, GRT-0116)
     - 0 after 20, 28 min

The second route has 1,552,962 um of wire, 7% more than the first (grt-4's
had 11% more and failed). The whole global-route stage took 2 h 1 min.

The second route spoils the repair, though. On its parasitics the design is
back to -378.3 ps of setup (TNS -193.5 ns) and -247.5 ps of hold, with 1,797
pins over their slew limit, led by the inputs of four leaf buffers of the
register tree (``clkbuf_leaf_26_clk_regs`` to ``_29_``, 1,042 to 1,071 ps) and
the logic of slices 5 and 12 (up to 843 ps)::

   max slew
   clkbuf_leaf_26_clk_regs/A             100.00 1071.32 -971.32 (VIOLATED)
   bank_slice[5].slice/place47918/A      100.00  843.13 -743.13 (VIOLATED)
   bank_slice[12].slice/_1095_/Y         100.00  725.72 -625.72 (VIOLATED)
   tns max -193515.52
   worst slack max -378.34
   worst slack min -247.46

Rerouted from scratch, nets that the repair had sized for the first route's
wires took longer paths, the tree's branch nets among them. A database with
-378 ps is no better start for detailed routing than route-2's global route
(-223 ps), so grt-6 was not routed further. The repair at this stage needs a
route that keeps the repaired nets' paths (the stock incremental route, which
stalled in grt-3), or the clock nets held on their first route, and that is
the next work for this stage.

Tree with -balance_levels (cts-7)
=================================

To bring the port registers' clock arrivals together (sign-off allows 44.4 ps
from their mean, route-4 had 153.5 ps), the tree was built again on grt-6's
placement with ``-balance_levels`` added to the stock arguments. OpenROAD
answered ``[WARNING CTS-0132] -balance_levels is obsolete.`` and built exactly
the same tree (191.1 ps between the earliest and the latest port register at
SS, -33.2 ps after repair). The spread comes from clock gates whose registers
lie all over the core: the update's gate ``update/_406_`` drives 155
registers in every slice with 118 um of average sink wire, and the
departure's beat gates 106 to 111 um. That needs
gates placed with their registers or a balanced trunk, and was not tried.

A second trial (cts-8) added ``-distance_between_buffers 40`` instead, since
one branch net of the register tree (``clknet_2_1_0_clk_regs``) reaches from
x = 5 to 207 um with 13 sinks behind a single BUFx12. The port registers then
spanned 359.5 to 538.3 ps at SS (178.8 ps, against 191.1), hold buffers fell
from 6.36% to 5.28% of the cell area, and setup after the tree's repair was
-37.3 ps (-33.2). Neither option brings the port registers within 44.4 ps of
their mean.
