=======================================================
Eco-2: guides for the changed nets from their own route
=======================================================

Eco-1's second attempt, started again on the same database after the first
was stopped, shows that its incremental global route did end, after about
1 h 35 min on one thread, and that the detailed route then stopped at once::

   [INFO FLW-0862] 12196 nets to route again.
   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

With the detailed wires in the database, the global router counts every
wire shape as a blockage, so the changed nets are routed through a grid that
is already full. Eco-2 (commit 0842b3a, six threads, route-4's routed and
filled database again) routes the changed nets alone in an OpenROAD process
of its own (``flow/scripts/eco_guides.tcl``), which drops every wire first,
and reads their guides back into the ECO session. Three other changes went
with it:

* a cell swapped to another Vt keeps its place and its wires, since the
  pins of ASAP7's three Vts of a cell are the same shapes on M1 (only the
  implant layers differ);
* a net gets a new route when its pins changed (buffers, clones, pin swaps),
  not only when one of its cells changed, because an old wire would
  otherwise still touch a pin that now belongs to another net;
* the detailed route's options follow ``set_routing_layers``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step (route-4's database)
     - eco-1
     - eco-2
   * - setup repair
     - -326.9 to -48.4 ps, 17 min
     - the same, 15 min
   * - cells added or reshaped / Vt swaps kept in place
     - 9,147 / 0
     - 6,685 / 2,462
   * - nets with a new route
     - 12,196 (pins of changed cells)
     - 12,548 (pins changed or on a changed cell), 7,846 with wires
   * - global route of those nets
     - about 1 h 35 min (incremental)
     - 22 s (alone, 280,967 um, no overflow)

The guide file written by the second process also held the other nets'
guides as the database had them, and the first reading stopped on the first
of them (FLW-0864). The stage now reads the changed nets only.

The detailed route then ran with the router's incremental mode, in which
nets that keep their wires are left alone for three passes::

   Completing 10% with 0 violations.
   elapsed time = 00:11:23, memory = 16986.59 (MB).
   Completing 20% with 0 violations.
   elapsed time = 00:27:42, memory = 30521.68 (MB).

The first pass of run full-1's detailed route, from scratch, reached 20% in
3 min 42 s at 14 threads and 18.8 GB, so a pass in this mode is about three times slower at the same
thread count and needs as much memory. The run was stopped at 37 GB when the
detailed route of run full-1 started beside it.

Finding
=======

Routing the changed nets alone gives their guides in seconds. Keeping the
other wires does not pay in the detailed router, so the stage now destroys
every signal wire after reading the guides and routes the whole design again
from its guides (the changed nets' new ones and the rest from the global
route stage), with the detailed-route stage's pass limit. No ECO detailed
route has finished yet.
