=====================================================
Eco-1: the ECO stage's first run, on route-4's layout
=====================================================

The ECO stage (``flow/scripts/eco.tcl``) had never run, because no routed
database of the current flow exists. Eco-1 ran it, as of commit efb236f, on
route-4's routed and filled database (``5_3_fillcell.odb`` of run route-4,
RTL of commit 4c99243) through ORFS's ``make run``, four threads. The first
attempt stopped in legalization::

   [INFO FLW-0891] 1531 cells joined the group of the region that holds them.
   [ERROR DPL-0017] cannot place instance bank_slice\[5\].slice/macro_read$_DFF_P_.

That was the rule, since dropped, that put new cells into the group of the
region that held them. Route-4's database still carries the placement
regions, so the stage now removes any that are left before it legalizes.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ECO stage on route-4 (SS, extracted parasitics)
     - setup WNS / TNS
     - hold WNS / TNS
   * - extracted, before the repair (route-4's sign-off: -326.9 / -108.2)
     - -326.9 ps / -132.3 ns
     - -108.2 ps
   * - after repair_design (58 s) and setup repair (17 min)
     - -48.4 ps / -0.35 ns
     -
   * - after hold repair with delay cells (2,281 failing endpoints)
     -
     - -49.9 ps / -2.27 ns

The setup repair resized 5,569 cells (1,736 larger, 3,829 to a faster Vt),
swapped pins on 300 and cloned 55. Hold repair stopped with RSZ-0064 where it
would have cost the 5 ps of setup margin that it keeps; its worst endpoint
is ``key_xbar/select_index[47]``. In all 9,147 cells were added or resized,
and legalization moved them 4,916 um in all and 12.9 um at most. The wires of
12,196 nets on those cells were destroyed for the incremental route, and
``global_route -end_incremental`` then ran on one thread without a line of
output for over an hour. It had not ended when the run was stopped, so no
detailed route, fill or final extraction followed.

Findings
========

* On extracted parasitics, the repair closes most of what the routed design
  misses (-326.9 to -48.4 ps before legalization on route-4, whose global
  route had no repair).
* The incremental global route in a fresh session of a routed database is the
  stage's blocker. In a trial on grt-10B's database, such a session also
  rerouted none of the nets whose drivers were moved ("rerouting 0 nets"),
  so the incremental router seems not to hold the loaded routes. The next try
  is to give the changed nets guides from a global route of their own, or to
  let the detailed router route them without destroying the other wires.

Not run: the ECO stage's detailed route, fill, final extraction and
sign-off.
