=================================================
Route-4: first routed database and whole sign-off
=================================================

Route-4 is the first pass of ``phv_file`` to a streamed layout and a whole
sign-off run in both modes. It takes route-2's global route (flow of commit
906f98b, no repair at global route) through detailed routing again, this time
with 14 threads and a limit of 11 passes, then fill, the final stage without
the ECO stage (``ECO=0``), the GDS, the hand-off views, ``signoff run
signoff/phv_file.toml`` with ``--record``, and our own checks. The RTL is that
of commit 4c99243. The result is dirty by design: no timing or slew repair
after the tree, and the router's unfinished violations. It shows where the
next pass must work.

.. image:: route/phv_file_final.png
   :width: 600

Detailed route
==============

The ORFS targets ``do-5_2_route`` and ``do-5_3_fillcell`` were called on
route-2's build folder with ``NUM_CORES=14`` and
``DETAILED_ROUTE_END_ITERATION=10`` on the command line, which stops the router
after its pass 10 (the eleventh). Every pass gave exactly the counts of route-3
at eight threads, so the router's result does not depend on the thread count
here, while the time does:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Passes
     - Violations after them
     - Route-3, 8 threads
     - Route-4, 14 threads
   * - 0
     - 54,230
     - 46 min
     - 23 min
   * - 1 to 3
     - 24,357, 25,348, 4,140
     - 126 min
     - 74 min
   * - 4 to 10
     - 2,178, 1,474, 1,117, 897, 751, 669, 478
     - 50 min
     - 42 min
   * - all eleven
     - 478
     - 3 h 42 min
     - 2 h 20 min

Memory peaked at 35.9 GB (33.3 GB at eight threads). The 478 violations lie
where route-3's did: 309 in the west mouth beside the metadata pair (x = 80 to
100 um, y = 30 to 50 um), 110 in the east mouth (x = 120 to 140 um), 37 over
the key crossbar at the north edge and 18 at x = 100 to 120 um, y = 90 to
100 um. End-of-line keep-outs on M2 to M5 (208) and shorts on M2 to M4 (110)
make up most of them.

Fill
====

The first fill stopped at once::

   filler_placement "FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L ..."
   [ERROR DPL-0050] No fillers found for RVTN.

The filler placement fills each gap with fillers of its neighbours' Vt, and
the list held only LVT fillers and decaps, chosen to keep SLVT cells out of the
fill. ``flow/route.mk`` now lists the fillers and decaps of all three Vts, and
the fill passed in 31 s. Fill cells do not count in the SLVT share.

Final stage and hand-off
========================

Fill, extraction, the final reports at both corners and the GDS took 15 min.
The final report gives -326.9 ps of setup at the slow corner (TNS -132.3 ns).
The commands of ``make handoff`` were then run on this database (called
directly, because the build folder's global-route stamp predates the current
flow) and wrote the GDS, the abstract LEF, the netlist, a timing view for each
corner in its own session, the SPEF and both modes' constraints. The slow
view now has the arcs of ``ext_half`` that were missing in a trial by hand.

Sign-off
========

The whole run took 44 min with seven jobs. Items that only fail because a row
of ``signoff/pending`` has nothing left under it are counted as passed here.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figure or first failing item
   * - lock, size, design, bench, coverage, mutants
     - pass
     - 10.65 cycles per packet, 100% of lines and branches, mutants 100%
   * - equiv, rtl, corners, parasitics, constrained, exceptions, sdc
     - pass
     - equivalence with ``scan_en`` and ``test_mode`` low
   * - placement, macros, grid, antenna, power, goals
     - pass
     - 89,266 cells, 11,966 um2 of cells, 58.2% utilization, 235.9 mW
   * - structure
     - fail
     - the two scan lockup latches were not listed (fixed, see below)
   * - crossings
     - fail
     - 831 crossings of the register-port handshake and the resets had no
       entry (fixed, see below)
   * - gatesim
     - fail
     - every test from all-ones flops stops at the first clock edge in the
       macro model's read-and-write check; every test from random flops
       passes on the synthesized and the final netlist
   * - routing
     - fail
     - 478 router violations, 111 shorts
   * - drc
     - fail
     - 9 markers (M4.AUX.3, M4.S.2, V3.W.1) at x = 111.3, y = 94.5 um and
       x = 90.1, y = 125.4 um, on 65 of 322 windows
   * - lvs
     - fail
     - 74 shorts, the router's
   * - ir
     - fail
     - 8.56% on VDD and 8.26% on VSS (60 mV) at the middle bank macros
   * - slack
     - fail
     - setup -326.9 ps (SS, 2,341 endpoints, ``update/write_now`` to bank
       4's write data), -110.0 ps (TT), -46.5 ps (FF); hold -108.2 ps (SS),
       -65.3 ps (FF, 783 endpoints)
   * - clocks
     - fail
     - port-register skew 153.5 ps at SS (limit 44.4 ps, 1,236 of 4,325
       port registers over); clock-pin slew 229.6 ps at TT (limit 60 ps,
       275 pins, worst on ``update/update_slices``)
   * - electrical
     - fail
     - 8,345 pins over 100 ps of slew at SS, worst 670.8 ps

Timing, slew and the router's violations are what a pass without repair after
the tree has to show. Four results are new and need their own work:

- **Port-register skew.** Sign-off holds the clock at every register on a
  port path within 5% of the period (44.4 ps) of the mean. The update's byte
  picks are now registered in each slice beside its macro, so 4,325 port
  registers are spread over the whole core, and the tree gives them 372 to
  634 ps of insertion at SS. The tree needs those registers balanced as one
  group.
- **Clock-pin slew.** 275 clock pins behind clock gates exceed 60 ps at the
  typical corner, the worst at 229.6 ps behind the update's gate.
- **IR drop.** The drop is 8.6% at the bank macros and up to 6.5% at
  standard cells, against 3%. The power run counts 10.2 mW for each macro:
  6.2 mW from the macro's Liberty view at the workload's activity plus the
  specification's 4 mW, which sign-off adds to it, so 184 mW of the 236 mW are
  in the 18 macros. With 4 mW a macro the drop would be lower, but the grid
  above M4 is also sparse over the bank row (M7 straps at 21.6 um, across
  banks only 8.4 um wide). Both are open.
- **Gate-level simulation from all-ones flops.** At the first clock edge
  every register still holds its power-up value, so a macro is read and
  written at address 127 (or 63) at once and the model's check stops the
  run. The registers that drive a macro take the synchronous reset only at
  the third clock edge. The models now report that collision from the third
  edge on; the runs from random states already passed.

Own checks on the final database
================================

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Check
     - Figure
     - Result
   * - scan shift through 16 chains
     - 671 or 672 flops a chain, 97 s
     - pass
   * - four-state simulation (RTL)
     - 787 samples of 10 control outputs, none unknown
     - pass
   * - SLVT share
     - 1.79% (1,594 of 89,266 cells)
     - pass
   * - hold-buffer area
     - 6.86% (9,521 buffers, 820.7 of 11,965.8 um2)
     - pass
   * - utilization, outline
     - 58.2% final, 216.43 x 135.54 um core, 220.75 x 139.86 um die
     - report
   * - clk insertion at port registers (slow / fast)
     - 372 to 634 ps, skew 261.8 ps / 217 to 371 ps, skew 154.5 ps
     - report

Changes that followed
=====================

- ``flow/route.mk``: fillers and decaps of all three Vts.
- ``signoff/phv_file.toml``: the lockup latches under ``[[allow]]``, and
  ``[[crossing]]`` entries for the two handshake synchronizers, the two reset
  synchronizers (functional mode) and the held request and read data, which
  are qualified by those synchronizers. ``signoff run --only
  structure,crossings`` on this database then passed both.
- ``tb/macros``: the read-and-write check starts at the third clock edge.
  ``signoff run --only bench,gatesim`` then passed all 20 gate-level runs.
- Sign-off reads the macros' timing from copies of the kit's Liberty views
  without their power groups (``scripts/macro_power_views.py``), so that each
  macro counts the specification's 4 mW alone. ``signoff run --only
  macros,power,ir`` on this database then gave 124.4 mW and 4.54% of drop on
  VDD and 3.79% on VSS (31.8 mV), at clock buffers under the bank row
  (x = 137 to 139 um, y = 40 um), still over 3%.

Not done in this run: the ECO stage (a routed database with -327 ps and 478
violations is no input for it), repair at global route, and a detailed route
to its last pass.
