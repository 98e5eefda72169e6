=====================================================
Grt-10: first global routes with the clock on M6 and M7
=====================================================

Grt-8's first route took the register tree's trunk net ``clknet_0_clk_regs``
from about 95 um of Steiner wire to about 330 um. Grt-10 routed two trees
again with the clock nets' layer range narrowed from M4-M7 to M6-M7 (a
pre-route hook outside the flow's scripts that sources ``route.tcl`` and then
sets ``set_routing_layers -signal M2-M7 -clock M6-M7``), no repair, four
threads:

* grt-10A: grt-8's tree (``4_cts.odb`` of flow dbbf8ad, place-7);
* grt-10B: cts-10's tree, with the clock gates split before the tree, on the
  same placement.

Grt-10A had not finished its first route when this record was written.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - First route
     - grt-8 (clock M4-M7)
     - grt-10B (split gates, clock M6-M7)
   * - overflowed gcells after 5 / 10 / 15 / 20 extra iterations
     - 739 / 165 / 127 / 35
     - 414 / 79 / 39 / 1
   * - route time
     - 60 min
     - 28 min
   * - wire
     - 1,643,094 um
     - 1,527,800 um
   * - setup, TNS (global-route parasitics)
     - -1,091.8 ps, -731.8 ns
     - -988.7 ps, -502.3 ns
   * - hold
     - not read
     - -484.6 ps
   * - setup skew (report_clock_skew)
     - 938.3 ps
     - 728.8 ps
   * - wire on ``clknet_0_clk_regs``
     - 60.0 fF
     - 45.3 fF

Grt-10B's route is shorter and converges faster, mostly because cts-10's tree
needs half the hold buffers, but the trunk is still detoured. Its guide spans
x = 39.3 to 121.4 um and y = 40.5 to 96.3 um for a driver at (108, 44) and
loads at (85, 44) and (67, 96), about 263 um of gcells against 116 um of
Manhattan distance, and it runs on M2 to M5 for 179 of its 245 guide boxes
despite the M6-M7 range, so the range is not kept for this net. The trunk has
to cross the bank row, where the macros leave only M5 and M7 for vertical
wires, M5 is taken by the macros' own straps (2.4 um pitch) and M7 loses 12%
of its tracks to the core straps every 10.8 um. That is the likely reason for
the detour (its guide reaches 28 um west of the westernmost pin), but the
demand over the row along the guide was not read.

Findings
========

* Narrowing the clock layers does not keep the trunk straight, and the
  router does not hold this net to the range. The vertical capacity over the
  bank row probably decides where the tree can cross it.
* The tree's crossing of the row needs to be planned: a trunk through a
  channel between two bank pairs, placed and routed ahead of the signal
  nets, or more vertical room over the row (M7 straps over the row back at
  21.6 um, against the grid's drop).

Not run: the repair at global route, detailed routing and sign-off. These
were trials, and the flow's scripts were not changed.
