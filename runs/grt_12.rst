==========================================================
Grt-12: the departure band, no regions after placement
==========================================================

Grt-12 takes three changes together from placement to the repaired global
route, with the make of commit efb236f at four threads (RTL of commit
4c99243):

* the departure output register, its clock gate and the gates from
  ``hdr_out_ready`` to its enable in a band at the east edge (place-8b);
* the placement regions removed in the tree stage once the clock gates are
  split, since the detailed placer pushed every new tree, hold and repair
  buffer out of each region whose group it was not in;
* the clock nets routed alone first (grt-11).

The placement is place-8b's (WNS -204.5 ps placed, on the departure request
loop, which the tree stage's repair meets). A first try joined each new cell
to the group of the region that held it instead of removing the regions
(commit c5b8ab4), and legalization in the tree stage stopped with DPL-0017 on
a bank macro.

Tree stage
==========

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - After the tree stage (placement parasitics, SS)
     - cts-10
     - cts-12 (place-8b)
     - grt-12's tree
   * - setup WNS / TNS
     - -122.7 / -1,204 ps
     - -17.4 / -80.5 ps
     - -1.4 / -3.5 ps
   * - hold WNS
     - -7.5 ps
     - -12.6 ps
     - -12.7 ps
   * - setup skew (``report_clock_skew``)
     - 219.3 ps
     - not read
     - 216.2 ps
   * - legalization after hold repair: total / largest move
     - 21,837 / 26.6 um
     - not read
     - 15,805 / 14.9 um

Hold repair found 5,922 failing endpoints and left the macros' write-data
pins at -12.7 ps, within the 50 ps of setup margin that it keeps, for the ECO
stage. The hold buffers were not counted for this record.

Global route
============

The clock nets were routed alone (1,777 nets), then the full route converged
after 16 extra iterations in 14 minutes with 1,425,083 um of wire (grt-11:
18 iterations, 23 minutes, 1,511,756 um).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Global route (SS, clock nets' own parasitics)
     - setup WNS
     - setup TNS
     - hold WNS
   * - first route
     - -315.4 ps
     - -32.1 ns
     - -9.6 ps
   * - after repair_design (1,715 buffers, 312 resized)
     - -203.6 ps
     - -25.4 ns
     - -20.1 ps
   * - during setup repair, before legalization
     - -40.5 ps
     - -0.6 ns
     -
   * - after setup repair, legalized and routed again
     - -120.1 ps
     - -4.1 ns
     - -23.8 ps

Both legalizations now succeed with unchanged cells locked, and the setup
repair's 810 new and resized cells moved 406 um in all. One of them still
moved 20 um, and setup lost 80 ps between the repair and the route that
followed it, on the key register::

   key_xbar/key_data_reg[211]$_DFF_P_/D   1159.33 1279.40 -120.07 (VIOLATED)
   key_xbar/key_data_reg[51]$_DFF_P_/D    1171.20 1291.24 -120.05 (VIOLATED)
   bank_slice[13].slice/bank/macro/wdata_in[3]  (hold)  324.51 300.73 -23.79 (VIOLATED)

Every one of the ten worst setup endpoints is a key register. The departure
output gate's enable, the worst path of grt-11 after the arrival beat
registers, is no longer among them, and neither are the arrival beat
registers. Setup skew on the merged parasitics is 220.5 ps, and 141 pins are
over the 100 ps slew limit after the repair (279 ps at worst).

Finding
=======

Grt-12 is the first global route with no overflow whose setup misses are
within the range that the repair on extracted parasitics closed in a trial of
the ECO stage on route-4's database (-326.9 to -48.4 ps before legalization),
so it went on to detailed routing (route-5). Not traced: which move cost the
80 ps after the setup repair, and why the key register paths swing between
placements.
