=====================================================
Grt-11: the clock nets routed alone first
=====================================================

In grt-8 and grt-10 the first global route detoured the register tree's top
nets round the congestion over the bank row and above the metadata pair, and
the clock skew at global route was 938 and 729 ps. The router's rip-up rounds
treat clock nets like any other, and critical-net priority does not reach
them (grt-8). Grt-11 routes the clock nets alone, in an OpenROAD process of
their own (``flow/scripts/clock_route.tcl``, started from ``route.tcl``), and
then routes the whole design as before. The repair hook times the full route
with the clock nets' parasitics taken from their own route, and at the end the
clock nets' guides from their own route replace those of the full route, so
that the detailed router follows them (``merge_nets.py`` merges SPEF and guide
files by net).

Trials on the way
=================

All on cts-10's tree (place-7), four threads.

* Routing the clock nets first and then every other net in the same session
  did not work. ``global_route -end_incremental`` crashed in
  ``GlobalRouter::addDirtyNet`` on nets that were outside the first route's
  net list, and after adding every net to that list with
  ``grt::add_net_to_route`` the full route converged, but left 1,001 pins
  without a route for the estimate (EST-0026) and ``report_clock_skew``
  crashed.
* ``read_guides`` replaced the odb guides (``clknet_0_clk_regs`` went from
  402 to 103 um of guide), but the estimate from them is refused (GRT-0008)
  and a skew report after it crashed, so guides alone cannot carry the
  parasitics.
* An incremental route in a fresh session that loaded grt-10B's database
  rerouted none of the clock nets whose drivers were moved ("rerouting 0
  nets"), so the clock nets cannot be routed again on their own there.
* A SPEF of the clock nets alone read into grt-10B's session took the clock
  skew from 728.8 to 225.1 ps, but ``read_spef`` replaces every net's
  parasitics, so the signal nets lost theirs (WNS jumped to +0.4 ps). The
  flow therefore merges the clock nets' SPEF into the full route's SPEF.

Routed alone, cts-10's 1,814 clock nets take 45,910 um and give 225.8 ps of
setup skew, against 219.3 ps estimated after the tree.

Run
===

Grt-11 ran the flow of commit 6ce1535 on
cts-10's tree (place-7, RTL of commit 4c99243) with main's make, eight
threads. The full route converged after 18 extra iterations in 23 minutes
(1,511,756 um, no overflow). The repair hook then ran for 46 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Global route (SS)
     - setup WNS
     - setup TNS
     - hold WNS
   * - grt-10B, full route as routed (clock M6-M7)
     - -988.7 ps
     - -502.3 ns
     - -484.6 ps
   * - grt-11, full route, clock nets' own parasitics
     - -555.4 ps
     - -109.9 ns
     - -7.9 ps
   * - after repair_design (2,325 buffers, 443 resized)
     - -438.2 ps
     - -69.2 ns
     - -7.9 ps
   * - during setup repair, before legalization
     - -139.1 ps
     - 
     - 
   * - after setup repair, legalized and routed again
     - -240.6 ps
     - -35.4 ns
     - -7.9 ps

The clock now stays as the tree stage built it: 225.1 ps of setup skew on the
merged parasitics (729 to 938 ps in grt-10B and grt-8), and hold at global
route is -7.9 ps against the tree stage's -7.5 ps. What is left is signal routing::

   arrival/beat_entry[1].data[366]$_DFF_P_/D   1188.94 1429.55 -240.61 (VIOLATED)
   departure/out_gate/icg_split6/ENA           1081.41 1249.62 -168.21 (VIOLATED)
   hdr_out_data[25] (output)                    831.79  999.37 -167.58 (VIOLATED)
   key_xbar/key_data_reg[34]$_DFF_P_/D         1235.97 1391.61 -155.65 (VIOLATED)

The arrival beat registers take ``hdr_in_data`` from the west edge with the
input budget and sit beside the bank pairs as far as the east end of the row,
the departure output register and its gate's enable are the paths that run
place-8 moves to the east edge, and the key register paths swing with every
placement. Setup repair reached -139.1 ps, with the departure gate's enable
worst, but the legalization of its 3,237 new and resized cells moved them up
to 38 um (3,825 um in all, with unchanged cells locked), and after that and the
incremental route of 1,730 nets, setup read -240.6 ps. Legalization after
repair_design failed with unchanged cells locked (DPL-0036 on 7 buffers) and
fell back to moving any cell, which moved 538 um in all.

Findings
========

* Routing the clock nets alone and merging their parasitics and guides keeps
  the tree as built at global route. This is now the flow.
* The detailed placer keeps repair buffers out of every region whose group
  they are not in, which explains the large legalization moves here and after
  the tree's hold repair. New cells inside a region now join its group
  before each legalization (``flow/scripts/region_groups.tcl``, run grt-12).
* The database is not fit for detailed routing (-240.6 ps, 35.4 ns of TNS),
  so no detailed route was started.

Not run: detailed routing and sign-off. The layout picture
(``runs/grt/phv_file_grt11.png``) shows grt-11's database.
