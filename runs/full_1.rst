==========================================
Full-1: make signoff from a clean checkout
==========================================

Full-1 is the first run of the current flow from a clean checkout of commit
0ffd52b (RTL of commit 4c99243) through every stage, with a build folder
that started empty. The make was started for the detailed route's result
first, so that the ECO stage, then being reworked (runs eco-1 and eco-2),
could follow once its detailed route had been tried. Every stage ran at its
pinned thread count: eight, and 14 for the detailed route.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Stage
     - Time
     - Result
   * - synthesis and floorplan
     - 5 min
     - as before (58,837 cells at the 48-slot window)
   * - placement
     - 20 min
     - the tree stage's figures equal cts-14's, so placement is taken to be
       place-9c's (its placed timing was not read again)
   * - clock tree and its repair
     - 15 min
     - setup -1.38 ps (TNS -2.57 ps), hold +4.60 ps, setup skew 205.2 ps;
       hold repair found 5,227 failing endpoints and inserted 6,536 buffers
   * - global route and its repair
     - 40 min
     - see below
   * - detailed route (11 passes, 14 threads)
     - 2 h 41 min
     - 1,637 violations left, 36.2 GB at peak

Global route
============

The clock nets were routed alone (1,719 nets, 5 s, 40,956 um), then the full
route converged after 12 extra iterations in 16.6 minutes with 1,309,414 um
of wire and no overflow (grt-12: 16 iterations, 14 minutes, 1,425,083 um).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Global route (SS, clock nets' own parasitics)
     - setup WNS
     - setup TNS
     - hold WNS
   * - first route
     - -145.2 ps
     - -24.9 ns
     - -2.9 ps
   * - after repair_design (817 buffers in 472 nets, 64 resized)
     - -130.5 ps
     - -24.4 ns
     - -2.9 ps
   * - setup repair's own last figure, before legalization
     - -1.5 ps
     - -2.5 ps
     -
   * - after setup repair, legalized and routed again
     - -21.0 ps
     - -0.44 ns
     - -2.9 ps

The setup repair resized 401 cells (309 of them to a faster Vt), inserted 12
buffers and swapped pins on 15, and legalization moved those cells 94 um in
all and 6.9 um at most. Setup then lost 19.5 ps between the repair's last
figure and the incremental route after it (grt-12 lost 80 ps), now on the
metadata slice's update picks rather than the key register::

   meta_slice[0].slice/merge.taken[4]$_DFFE_PP_/D   1133.81 1154.77  -20.96 (VIOLATED)
   meta_slice[0].slice/merge.pick[40]$_DFFE_PP_/D   1144.74 1165.39  -20.65 (VIOLATED)
   bank_slice[10].slice/bank/macro/wdata_in[10]  (hold)  326.37 323.46  -2.91 (VIOLATED)

Setup skew on the merged parasitics is 214.2 ps. 143 pins are over the 100 ps
slew limit, and most of them are the inputs of the tree's leaf buffers
(``clkbuf_leaf_27_clk_regs/A`` at 236.7 ps), which the repair leaves alone
because they are on clock nets. Why the branch nets to the leaf buffers are
that slow on their global route was not traced.

Detailed route
==============

The detailed route ran its 11 passes in 2 h 41 min at 14 threads, with 36.2
GB at its peak in the first three passes.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 6
     - 11
   * - full-1
     - 59,745
     - 30,969
     - 29,620
     - 9,450
     - 5,055
     - 1,637
   * - minutes
     - 24.7
     - 30.2
     - 24.9
     - 20.0
     - 7.4
     - 11.7

Route-2's global route had left 478 violations after the same 11 passes. In
full-1, 1,437 of the 1,637 lie between y = 96 and 100 um, from x = 60 to 160
um, which is the key window's side strips over the pair columns (place-9c,
y = 95.94 to 98.75 um, 1,425 cells in 125 um2 of cells)::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0     57      0     59      0      4      0      5      0
   EOL                 41      0     69      0     34      0     24      0      4      0      4
   Metal Spacing       36      0     99      0     17      0     23      0      3      0      4
   Short              130     14    137      3     92      4     31      1      6      0      0
   eolKeepOut         156      0    222      0    211      0    114      0     21      0     12

The strips are 2.8 um tall and hold 640 two-input multiplexers, whose inputs
come from the read registers south of them and whose outputs go north, and
the read words of the whole row cross them on their way to the key crossbar.
The global route saw no overflow there, so the crowding is in pin access and
the local wiring rather than in tracks.

Final stage and sign-off
========================

``make signoff ECO=0`` then took the filled route through the final stage and
the GDS, and ran the whole sign-off (six cores, about 45 minutes) and the own
checks::

   SIGNOFF FAIL phv_file (not signed off): 21 passed; failed: ir, record; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   fail setup/func/SS: -0.091969 ns (at least 0), key_xbar/chosen_side.side$_DFF_P_/QN to key_xbar/key_data_reg[208]$_DFF_P_/D; 1233 of 24289 endpoints miss, by 30.25 ns in all
   fail hold/func/FF: -0.002096 ns (at least 0), bank_slice[14].slice/merge.taken[1]$_DFFE_PP_/QN to departure/beat_entry[1].data[94]$_DFF_P_/SI; 3 of 23667 endpoints miss
   fail port_skew/func/SS/clk: 0.052436 ns (at most 0.04444), passthrough/first_valid$_DFF_P_/CLK at 0.403, mean 0.3506; 5 of 4320 port registers over
   fail slew/func/SS: 5594 pins over; worst key_xbar/wire62021/A 0.2883 ns (at most 0.1)
   fail shorts: 191 shorts
   fail pending/*: nothing fails under the pending row phv_file:ir: remove the row

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - route-4
     - full-1
   * - setup WNS at SS
     - -326.9 ps
     - -92.0 ps
   * - hold WNS
     - -108.2 ps (SS)
     - -2.1 ps (FF), met at SS
   * - pins over 100 ps of slew at SS
     - 8,345
     - 5,594
   * - port registers over the 44.4 ps skew bound at SS
     - 1,236
     - 5
   * - clock-pin slew
     - 229.6 ps, 275 pins over
     - passes
   * - IR drop, VDD / VSS
     - 4.54% / 3.79%
     - 2.91% / 2.96%
   * - router violations / DRC markers / LVS shorts
     - 478 / 9 / 74
     - 1,637 / 113 / 191
   * - power at the workload
     - 124.4 mW
     - 122.8 mW

The IR check failed only because its pending row had nothing left to cover,
and the record check because the main figures moved from route-4's. The
timing figures of the ECO stage's own extraction of the same layout equal
sign-off's (-91.97 ps setup, run eco-3). The own checks passed: the scan
shift through all 16 chains (671 and 672 flops), the four-state simulation
(10 control outputs known after reset) and the layout figures (SLVT 1.57%,
hold buffers 4.81% of cell area, 57.3% utilization, clock skew at the port
registers 79.2 ps at SS and 72.0 ps at FF by the project's own measure).

Findings
========

* The clean checkout builds every stage and runs the whole sign-off with one
  make. Through global route the flow meets the clock within 21 ps; the
  detailed route is where the layout now fails.
* The key window's side strips (place-9) brought the key register back at
  placement but crowd the router: 88% of the violations lie in them.
* Not run: the ECO stage's detailed route and a final stage and sign-off on
  its result, and the hand-off views of this layout.

The recorded figures (``runs/signoff.csv``) were renewed afterwards by
``signoff run --record`` with the checks that give them (size, placement,
exceptions, slack, power and routing) on the same layout; the whole run's
record check therefore predates that file.
