=====================================================================
Eco-8: the ECO stage on full-5's route, and two ways to route it
=====================================================================

Eco-8 ran the ECO stage on full-5's routed and filled database, in a copy of
full-5's build folder (worktree of commit 7288b5f with the stage's script as
changed below), repair at 8 threads and route at 14 threads.

Repair
======

The stage's own view (extraction of the routed database for the unchanged
nets, placement estimates with wire capacitance x1.45 for its own nets):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Eco-8's view (SS setup, hold at both corners)
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - slew pins over
   * - extracted, before the repair (full-5)
     - -45.8
     - -9,624
     - -9.1
     - 895
   * - after round 1
     - -28.8
     - -376
     - +5.0
     - 123
   * - after round 2
     - -21.3
     - -267
     - +5.0
     - 111

Round 1 inserted 292 slew buffers in 236 nets and resized 17 cells, then 56
buffers, 1,340 resizes (973 of them to a faster Vt) and 27 pin swaps for
setup, and 80 hold buffers for 594 endpoints (``RSZ-0064`` on some within
the setup margin that it keeps); 1,207 cells were added or reshaped and 770
swapped to another Vt in place. Round 2 added 11 buffers and resized 74
cells. 2,339 nets changed. The step took about 10 minutes.

Route with the unchanged wires kept
===================================

The stage's route as committed then (kept wires, guides for the changed nets
only) fell slowly::

   pass       1     2     3     4     5     6     7     8     9    10
   eco-8a 21001  6451  4913  2641  2053  1734  1452  1304  1114  1013

about a tenth a pass from the fifth on, where the detailed-route stage's
full route had 451 left at its tenth pass and none at its 22nd. It was
stopped in its 11th pass, and so was its first start, which the machine
killed for memory (``Error 137``) when it ran beside full-5's sign-off.

Route of every net
==================

The stage's route was changed to destroy every net's wires and route the
whole design again from the guides of the global route of every net that
the stage already makes (``ECO_ROUTE_WIRES=all``, commit 512af98). It was
clean after 22 passes, in 88 minutes::

   48338 26641 25522 5059 2931 1751 1329 951 707 525 351 249
     191    82    69   47   31   31   26   24   23   23    0

but the timing did not hold::

   ECO after the route
   worst slack max -79.34
   worst slack min -65.20
   tns max -23855.67
   max slew violations 868

The worst hold endpoints are the scan inputs of bank slice 9's byte picks
(``bank_slice[9].slice/merge.pick[53]$_DFFE_PP_/SI`` at -65.2 ps), and the
worst setup endpoints that slice's macro write data (-79.3 ps): the slice's
clock arrives later than before. The guides came from ``eco_guides.tcl``,
which routes the clock nets together with the signal nets, where the
global-route stage routes them alone first because a full route detours the
tree's nets round the congestion (grt-8, grt-10). Routing the clock nets
again from those guides changed the tree's skew. The final stage and
sign-off were started on this result and stopped.

The stage's route now keeps the clock nets' wires and routes every signal
net again (``ECO_ROUTE_WIRES=signal``, the default); run eco-9 takes that
route on the same repaired database.

Not run or not checked
======================

* Neither route of eco-8 reached a sign-off; the figures above are the
  stage's own extraction.
* The clock skew of the rerouted tree was not read apart from the paths
  above.
