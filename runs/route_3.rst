==============================================================
Route-3: route-2's detailed route again, and the global repair
==============================================================

Route-3 takes route-2's global route (the settings of commit 906f98b, with no
repair at that stage) through detailed routing again, with the detailed-route
and fill settings of commit 201f1f5, so that a first routed database, GDS and
whole sign-off run could come out of it. Beside it, the flow of commit 201f1f5
redid global routing with the stock repair at that stage (grt-3), and after
that repair stalled, the flow of commit 930658f with its own repair and a
second global route (grt-4). The three ran on one machine from the database of
route-2's tree.

Detailed route
==============

Eight threads, from 19:50, with the ORFS targets ``do-5_2_route`` and
``do-5_3_fillcell`` called on route-2's build folder. The router is deterministic at a fixed thread
count, and every pass up to the eleventh gave exactly the counts of route-2, and the
passes after it went on from there:

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Pass
     - Violations after it
     - Time
     - Cores in use
   * - 1
     - 54,230
     - 46 min
     - 7.4
   * - 2
     - 24,357
     - 55 min
     - 7.5
   * - 3
     - 25,348
     - 45 min
     - 7.5
   * - 4
     - 4,140
     - 26 min
     - 7.3
   * - 5 to 8
     - 2,178, 1,474, 1,117, 897
     - 10, 6, 5, 4 min
     - 6.6 to 4.9
   * - 9 to 15
     - 751, 669, 478, 422, 251, 215, 186
     - 7 to 14 min each
     - 3.6 to 1.6

Memory rose with the routed wires through the first pass (10.5 GB at 10%,
21.2 GB at 30%, 29.0 GB at its end) and peaked at 33.3 GB in the second, so
it follows the design and not the thread count. The first four passes keep
all eight threads busy, and detailed routing now gets 14 threads
(``flow/flow.mk``), which shortens those passes. The later passes use only
about two cores, because their violations sit in a few places.

The router's report after pass 11 (478 violations) shows where. 309 of them lie in
one area of about 9 by 5 um (x = 81.7 to 90.4 um, y = 35.7 to 41.0 um) and
110 more within x = 120 to 140 um at the same height. Those are the two upper
corners of the metadata column, where the bottom edge of the bank row meets
it, and the nets there are the slices' own (``bank_slice[10]``, ``[3]``,
``[4]``, ``[5]``, ``[12]``), the metadata reads and the repair buffers on
their way between the bank row and the south half. 37 more lie over the key
crossbar at the north edge:

::

   (80, 30) 309     (120, 30) 110     (80, 120) 37     (100, 90) 18
   Lef58EolKeepOut M4 62, M3 42, M2 24, M5 15; Short M3 31, M2 13, M4 13

The wires from the bank row to the units below it squeeze past the metadata
macro at those two mouths. They are the place to give more room (a soft
placement blockage or a wider channel at each mouth) in the next placement;
that would need a new placement, tree and route, so it was not tried in this
run.

The passes after the fifteenth went faster as the count fell: 158, 130, 140,
54, 42, 20, 18, 18, 17, 17, 16, 16, 3, 3, and from pass 30 on one violation,
which every later pass left in place (passes of 10 seconds to 2 minutes). The
router stops at its 64th pass whatever the count, so route-3 ends with that
one violation for the ECO stage; at 02:35 it was in pass 47. The sixteen left after pass 25 were all in
the same two mouths (x = 88 to 90 um and 132 to 133 um, y = 35 to 41 um),
except two spacing markers to the supply on M3 at x = 111.5 um, y = 92 to
96 um:

::

   Short M2 133.195 38.376, Short M3 133.107 36.433 (VDD)
   Metal Spacing M3 89.805 37.816 (VSS), 89.805 37.783 (VSS), 89.805 41.023 (VSS)
   Lef58EolKeepOut M2 88.232 40.644 (3), M4 132.371 35.376 (3)

Global-route demand in the mouths
---------------------------------

To see whether the global route or the placement crowds the mouths, the
guides of route-2's global route were summed over each mouth and over areas of
the same size at the same height elsewhere (um2 of guide area per um2 of
floor, from ``5_1_grt.odb``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Area (x, y in um)
     - M2
     - M3
     - M4
     - M5
   * - west mouth (76 to 96, 30 to 47)
     - 12.2
     - 12.8
     - 10.9
     - 8.7
   * - east mouth (118 to 142, 28 to 47)
     - 11.6
     - 12.5
     - 10.8
     - 8.6
   * - below banks 1 and 9 (40 to 60, 30 to 47)
     - 10.4
     - 9.4
     - 8.9
     - 6.0
   * - below banks 6 and 14 (160 to 180, 30 to 47)
     - 9.8
     - 8.9
     - 8.4
     - 4.2
   * - over the metadata macros (96 to 116, 30 to 47)
     - 5.9
     - 5.3
     - 5.7
     - 5.2

The mouths carry about a third more than the rest of the strip below the bank
row on every layer. A trial global route with extra reserve in the two
mouths (0.5 on M2, 0.45 on M3, 0.35 on M4 and M5, set with
``set_global_routing_region_adjustment``; grt-5, not kept) had 1,021
overflowed gcell edges after 5 of its 30 extra iterations and still 356 after
25, most of them horizontal edges in and beside the mouths, and it failed
after the 30th with 202 (GRT-0116), on the slices' own nets (``bank_slice[10]``'s byte picks and write data):

::

   violation type: Horizontal congestion
     srcs: net:bank_slice\[10\].slice/_0580_ ... net:bank_slice\[10\].slice/merge.pick_next\[12\] ...
     comment: capacity:17 usage:18 overflow:1
     bbox = (82.6500, 44.4600) - (83.2200, 45.0300)

So the demand is local: the slices of the middle banks spill their logic
below the bank row into the mouths, and their own wires fill them. The global
router cannot send them elsewhere; the placement has to leave room there
(lower density or a soft blockage at the mouths, or slice logic kept beside its
macro). That needs a new placement and was not run here.

Repair at global route (grt-3, stock)
=====================================

The flow of commit 201f1f5 turned the stock repair at global route back on.
It ran exactly as the trial on route-2's copy:

::

   global_route ...                    Took 1712 seconds   0 overflow, 1,476,710 um
   repair_design -verbose              Took  971 seconds   +1.2%, 1,551 buffers in 921 nets
   global_route -end_incremental       Took  420 seconds
   repair_timing ... -hold_margin 10   Took 3148 seconds
     setup  final ... -30.308  -58.8   5 endpoints   arrival/beat_entry[1].data[414]
     hold   final ... -19.633  -164.018              arrival/next_beat[1]
   detailed_placement                  75,687 cells, total 30,276 um, largest 34.5 um
   global_route -end_incremental       not ended after more than two hours

The last incremental route was still running more than two hours after it
started, using one core, with its main thread in the maze router
(``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::updateDirtyRoutes``).
The legalization before it had moved every cell a little (0.3 um on average)
and some by up to 34.5 um, so the incremental route had most of the design to
route again through the congested areas. The first global route of the whole
design takes 28 minutes.

Commit 930658f turns the stock repair off again and does the same repair in
the post-route hook (``flow/scripts/global_route_repair.tcl``): electrical
and timing repair on global-route parasitics, legalization with the padding,
and a second global route of the whole design, so that the stage ends in a
known time of about two hours. That run (grt-4) started at 23:53 from the
same tree. Its first route ended in 23 minutes with the same figures, and its
repair took setup to -22.9 ps (TNS -41.7 ps, 5 endpoints, header-in port
paths) and hold to -20.1 ps (TNS -172.8 ps), for 1.2% more area in each of
the slew and timing repairs. The second route, from the repaired and
legalized cells, failed:

::

   congestion_after_repair  overflowed gcells after 5, 10, 15, 20, 25, 30 extra iterations:
                            310, 117, 63, 27, 6, 4
   Total          4677246       2439639           52.16%             5 /  2 / 82
   [INFO GRT-0018] Total wirelength: 1636347 um
   [ERROR GRT-0116] Global routing finished with congestion.

It was still converging when the stock limit of 30 extra iterations stopped
it, so the hook now allows 60 for its second route. Its wire is 11% longer
than the first route's (1,636,347 against 1,476,710 um) on about 2.4% more
cells, so the repaired placement is itself more crowded, which is one more
reason to give the mouths room in the placement.

What was not checked
====================

No routed database exists from this run, so the ECO stage, the final report,
the GDS, the hand-off views (``make handoff``, written in this run's time)
and the whole sign-off run have still not been run.
