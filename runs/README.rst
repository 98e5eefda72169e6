========
Run log
========

Every run that decided something has a record in this folder. Figures are at
the slow corner (SS, 0.63 V, 100 C) with the functional constraints (5% OCV
derates, 27 ps setup uncertainty), ideal clocks and placement parasitics,
until a clock tree exists. Area is the core outline and the design area
(standard cells and macros) that OpenROAD reports.

.. list-table::
   :header-rows: 1
   :widths: 14 12 13 10 10 8 10 6 17

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - synth-w72, -w56, -w48
     - 61b8da6
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 67,099 / 62,989 / 60,872 cells
   * - place-1
     - 61b8da6
     - detailed placement
     - -559.0
     - -16,077
     - not read
     - not run
     - not run
     - not recorded
   * - place-2
     - 110c006 less one gate
     - detailed placement
     - +9.6
     - 0
     - -8.9 (ideal clocks)
     - not run
     - not run
     - 215.3 x 135.0 um core, 15,151 um2 (52%)
   * - place-3 (CI)
     - 29fe091
     - detailed placement
     - -1,104.5
     - -541,331
     - not read
     - not run
     - not run
     - 215.3 x 135.0 um core
   * - grt-trial
     - 110c006
     - global route
     - -88.8 (functional)
     - -790 (all)
     - -160.2 (lockup hop)
     - 0
     - not run
     - 16,637 um2 (57%)

   * - place-4
     - 808defc
     - detailed placement
     - -201.0 (before setup repair)
     - -17,922
     - not read
     - not run
     - not run
     - 217.94 x 136.62 um core, 15,323 um2 (51%)

   * - cts-1
     - 808defc
     - clock tree
     - -91.4 (+0.1 before legalization)
     - -1,889
     - -29.8 (three SI pins)
     - not run
     - not run
     - 5.7% added by hold repair
   * - grt-1
     - 808defc
     - global route, stopped in repair
     - -123.9 (in repair)
     - not read
     - not read
     - 0
     - not run
     - wire length 1,393,666 um

   * - grt-2
     - 808defc
     - detailed route, stopped in its second pass
     - -249.8 (global route, before repair)
     - -77,553
     - -115.2
     - 0
     - 99,007 after the first pass
     - wire length 1,384,019 um
   * - place-5
     - 808defc
     - detailed placement, stopped
     - -471.9 (before setup repair)
     - not read
     - not read
     - not run
     - not run
     - 56% design area, HPWL 1,329,584 um
   * - route-1
     - 808defc
     - global route, failed with overflow
     - -71.2 (after the tree; -278.0 placed)
     - -1,482
     - -14.6 (after the tree)
     - 373 after 30 extra iterations
     - not run
     - 54% design area, HPWL 1,026,451 um
   * - route-2
     - 4c99243
     - detailed route, eleventh pass, stopped by the session's end
     - -223.3 (global route, before repair; -42.7 after the tree)
     - -47,146
     - -91.2 (global route; -31.0 after the tree)
     - 0
     - 54,230 after the first pass, 478 after the eleventh
     - 216.43 x 135.54 um core, 54% design area, wire length 1,476,710 um
   * - route-3
     - 4c99243
     - detailed route of route-2's global route, pass 47 of 64 at the time of the record
     - as route-2 (global route, before repair)
     - as route-2
     - as route-2
     - 0
     - 478 after the eleventh pass, 16 after the 25th, 1 from the 30th on
     - as route-2
   * - grt-3
     - 4c99243
     - global route with the stock repair, stopped in its last incremental route
     - -30.3 (global route, after repair)
     - -58.8
     - -19.6
     - 0 (first route)
     - not run
     - +1.2% for 1,551 slew buffers, then +1.2% in the timing repair
   * - grt-4
     - 4c99243
     - global route and repair; the second global route failed (GRT-0116)
     - -22.9 (after repair, first route's parasitics; -223.3 before)
     - -41.7 (after repair)
     - -20.1 (after repair; -91.2 before)
     - 0 (first route), 82 after the second route's 30 extra iterations
     - not run
     - wire length 1,476,710 um (first route), 1,636,347 um (second)
   * - grt-5
     - 4c99243
     - global route with extra reserve in the two mouths, failed (not kept)
     - not read
     - not read
     - not read
     - 202 after 30 extra iterations (GRT-0116)
     - not run
     - wire length 1,703,959 um
   * - route-4
     - 4c99243
     - GDS and whole sign-off, from route-2's global route, detailed route stopped after 11 passes
     - -326.9 (extracted, SS; -46.5 at FF)
     - -146,600 (SS)
     - -108.2 (SS), -65.3 (FF)
     - 0
     - 478 router violations, 9 DRC markers (deck on 65 of 322 windows), 74 LVS shorts
     - 216.43 x 135.54 um core, 220.75 x 139.86 um die, 58.2% utilization, wire length 1,285,818 um
   * - grt-6
     - 4c99243
     - global route, repair and second global route; metadata pair lowered (7c1cdb1)
     - -378.3 (second route; -47.3 after repair on the first route; -82.7 placed, functional)
     - -193,516 (second route)
     - -247.5 (second route; -53.1 after repair)
     - 0 (first route, 17 extra iterations), 0 (second route, 20 extra iterations)
     - not run
     - 57.7% after the tree, wire length 1,447,571 um (first route), 1,552,962 um (second)
   * - cts-7
     - 4c99243
     - clock tree with -balance_levels on grt-6's placement
     - -33.2 (after the tree's repair, as grt-6)
     - as grt-6
     - as grt-6
     - not run
     - not run
     - the same tree (the option is obsolete)
   * - cts-8
     - 4c99243
     - clock tree with buffers every 40 um on its branches, on grt-6's placement
     - -37.3 (after the tree's repair)
     - -325.4
     - not read
     - not run
     - not run
     - hold buffers 5.28% of cell area (grt-6: 6.36%); port registers 178.8 ps apart at SS
   * - grt-7
     - 4c99243
     - global route and repair on the kept route (110e987), stopped in the hold repair
     - -269.2 (after setup repair; -662.9 before; -38.2 after the tree)
     - -151,412 (after setup repair)
     - -235.7 (2,614 endpoints)
     - 0 (first route, 24 extra iterations), 3 after the incremental route
     - not run
     - wire length 1,480,129 um (first route); register clock arrivals 174.4 to 538.0 ps after the tree
   * - grt-8
     - 4c99243
     - placement (place-7), tree with port-register alignment, first global route (dbbf8ad); stopped before the repair
     - -1,091.8 (first route; -98.8 after the tree; -49.95 placed)
     - -731,765 (first route)
     - -21.1 (after the tree)
     - 0 after 23 extra iterations
     - not run
     - wire length 1,643,094 um; 8,438 hold buffers (6.07%); port registers within 26.5 ps (SS) and 34.8 ps (FF) of their mean, estimated
   * - grt-10B
     - 4c99243
     - first global route of cts-10's tree with the clock nets on M6-M7 (trial hook), no repair
     - -988.7 (first route)
     - -502,255
     - -484.6
     - 0 after 20 extra iterations, 28 min
     - not run
     - wire length 1,527,800 um; trunk net 45.3 fF of wire (grt-8: 60.0)
   * - place-6
     - 4c99243
     - detailed placement (place-6e) and a global route of it without a tree; three other placements failed or were dropped
     - -50.0 (key register; -52.0 before, on the update's byte picks)
     - -348 (-1,979 before)
     - not read
     - 0 after 13 extra iterations (9 before, same route)
     - not run
     - 15,904 um2 (54%), wire length 1,357,259 um
   * - cts-9
     - 4c99243
     - clock tree on the current placement, port registers aligned after the tree (1b3f9a5)
     - -58.4 (after the tree's repair; -38.2 without the alignment)
     - -335
     - -31.3
     - not run
     - not run
     - hold buffers 7.25% of cell area; port registers 46.5 ps apart at SS (169.4 without)
   * - ci-1
     - 4c99243
     - CI through detailed placement, floorplan check and early sign-off, timed before and after the make changes
     - -49.95 (placed database unchanged)
     - -348
     - not read
     - not run
     - not run
     - 15,904 um2 (54%); CI 1,993 s before, 1,783 s after
   * - cts-10
     - 4c99243
     - clock tree with the clock gates split by location (7ad7f65), on main's current placement
     - -122.7 (after the tree's repair; -98.8 in main's tree stage on the same placement)
     - -1,204 (-607)
     - -7.5 (-21.1)
     - not run
     - not run
     - 16,813 um2; hold buffers 3.17% of cell area (6.07%); port registers 49.5 ps apart at SS
   * - trunk-1
     - 4c99243
     - clock tree with a trunk of our own across the bank row (trial, dropped)
     - -143.8 (after the tree's repair)
     - -2,003
     - not read
     - not run
     - not run
     - 111 delay buffers (33), mean register arrival 534.5 ps (378.0); hold buffers 6,921 (4,276)
   * - grt-11
     - 4c99243
     - global route of cts-10's tree with the clock nets routed alone first, repair at global route (6ce1535)
     - -240.6 after repair (-555.4 first route, -139.1 during setup repair)
     - -35,380 (-109,876)
     - -7.9
     - 0 after 18 extra iterations, 23 min
     - not run
     - wire length 1,511,756 um; setup skew 225.1 ps (grt-10B: 728.8)
   * - place-8
     - 4c99243
     - placement with the departure output register in a band at the east edge, two versions (04bea0e, 0dc5b26)
     - -204.5 (place-8b; -137.7 place-8a; departure request loop)
     - -8,857 (place-8b; -6,326 place-8a)
     - not read
     - not run
     - not run
     - output flops at x = 214.4 to 217.0 um (37.0 to 217.0 in place-7)
   * - cts-11, cts-12
     - 4c99243
     - clock tree of place-8a and place-8b, flow unchanged
     - -17.4 (cts-12, key register; -20.1 cts-11); output gate's enable +0.7 (-122.7 in cts-10)
     - -80.5 (cts-12; -193.6 cts-11)
     - -12.6 (cts-12; -21.0 cts-11)
     - not run
     - not run
     - 16,994 um2 (cts-12); hold buffers 4.55% of cell area (4.26% cts-11); port registers 36.4 ps apart at SS
   * - grt-12
     - 4c99243
     - place-8b, tree stage without the placement regions, clock nets routed alone, repair at global route (efb236f)
     - -120.1 after repair (-315.4 first route; -1.4 after the tree)
     - -4,124 (-32,122; -3.5 after the tree)
     - -23.8 (-12.7 after the tree)
     - 0 after 16 extra iterations, 14 min
     - not run
     - wire length 1,425,083 um; setup skew 220.5 ps
   * - place-9
     - 4c99243
     - placement with the departure control in a box and the key window side in strips over the pair columns, three versions (4ecd240, place-9b failed in detailed placement, 6368234)
     - -26.2 (place-9c, byte picks; -68.2 place-9a; request loop +396.5)
     - -707 (place-9c; -1,378 place-9a)
     - not read
     - not run
     - not run
     - 15,629 um2 (53%)
   * - cts-13, cts-13b
     - 4c99243
     - clock tree of place-9c, the tree stage of commit c5b8ab4 and cts-12's; both failed in the last legalization (DPL-0017 in the output band)
     - -8.97 (setup repair's log, before the hold repair; not confirmed)
     - -20.2 (same)
     - not read
     - not run
     - not run
     - 4,265 hold buffers inserted before the failure
   * - cts-14
     - 4c99243
     - clock tree of place-9c with the tree stage that removes the placement regions (efb236f)
     - -1.4 (after the tree's repair)
     - -2.6
     - +4.6
     - not run
     - not run
     - 16,703 um2 (57%); setup skew 205.2 ps
   * - route-5
     - 4c99243
     - detailed route of grt-12, stopped in its third pass at the end of the session
     - not read
     - not read
     - not read
     - 0 (grt-12)
     - 48,274 after the first pass, 16,803 after the second (route-2: 54,230, 24,357)
     - wire length 1,236,375 um after the second pass
   * - eco-1
     - 4c99243
     - the ECO stage (efb236f) on route-4's routed database; stopped in its incremental global route
     - -48.4 after setup repair, before legalization (-326.9 extracted)
     - -350 (-132,280)
     - -49.9 (-108.2)
     - not run
     - not run
     - 9,147 cells added or resized; incremental global route of 12,196 nets took about 1 h 35 min in a second attempt (eco-2)
   * - eco-2
     - 4c99243
     - the ECO stage (0842b3a) on route-4's routed database, with guides for the changed nets from their own route; stopped in its detailed route's first pass
     - -48.4 after setup repair (-326.9 extracted), as eco-1
     - not read
     - not read
     - 0 for the changed nets alone (22 s)
     - not reached
     - 6,685 cells added or reshaped, 2,462 Vt swaps in place, 12,548 nets with new guides
   * - full-1
     - 4c99243
     - make from a clean checkout of commit 0ffd52b through the detailed route, then make signoff with ECO=0 (final stage and whole sign-off on the detailed route)
     - -21.0 at global route after repair (-145.2 first route; -1.4 after the tree); -92.0 extracted after the detailed route
     - -440 at global route; -31,751 extracted (the ECO stage's report; sign-off: 30.25 ns over 1,233 endpoints)
     - -2.9 at global route; -2.1 at FF in sign-off, met at SS
     - 0 after 12 extra iterations, 16.6 min
     - 1,637 router violations after 11 passes (2 h 41 min, 14 threads); 113 DRC markers; 191 LVS shorts
     - 16,819 um2 (57%) after fill; wire length 1,309,414 um (global), 1,139,162 um (detailed)
   * - eco-3
     - 4c99243
     - the ECO stage (7b30322) on full-1's routed database, repair and guides only; its detailed route not run
     - +0.001 (repair's last figure; -92.0 extracted before it)
     - 0 (-31,751)
     - +0.86 (-2.1)
     - 0 for the changed nets alone (7 s)
     - not reached
     - 2,280 cells added or reshaped, 507 Vt swaps in place, 4,325 nets with new guides
   * - full-2
     - 4c99243
     - make signoff from a clean checkout of commit 27e0b03 (placement regions dropped before legalization, tree leaf clusters of 8) through the detailed route; the ECO stage, with guides routed alone, was killed for memory in its eighth route pass
     - -18.8 at global route after repair (-78.1 first route; -5.4 after the tree); -82.3 extracted after the detailed route
     - -46 at global route (-3,521 first route); -5,606 extracted
     - +3.0 at global route; -0.19 extracted
     - 0, 6 min 4 s
     - 15 router violations after 11 passes (41 min, 14 threads); ECO stage's route 8,302 after 7 passes
     - 16,525 um2 (56%) at global route; wire length 1,211,611 um (global), 1,045,996 um (detailed)
   * - full-2r
     - 4c99243
     - full-2's detailed route, then make signoff ECO=0: final stage, GDS, whole sign-off, own checks and make handoff
     - -82.3 (480 of 24,287 endpoints)
     - -5,426
     - +0.13 at FF
     - 0
     - 15 router violations; no DRC marker beyond the stock classes (65 of 322 windows); 1 LVS short
     - 16,592 um2 (56.6%) after fill; 83,768 cells
   * - eco-4
     - 4c99243
     - the ECO stage on full-2's routed database with guides from a route of every net, then the final stage and whole sign-off
     - -10.3 after the repair (-82.3 before it); -75.1 in sign-off after the stage's route
     - -14,570 in sign-off (717 endpoints)
     - +3.6
     - 0 for every net (1 min 44 s)
     - 118 router violations after 11 passes (55 min); sign-off found no patched wire, thousands of DRC markers and 13 LVS shorts
     - 16,696 um2 (57%); 1,400 cells added or resized
   * - eco-5
     - 4c99243
     - eco-4's ECO stage with only the changed nets' wires removed before its route (scratch change); stopped in the first pass
     - -10.3 after the repair, as eco-4
     - not read
     - not read
     - 0 for every net, as eco-4
     - 3,102,313 markers at 70% of the first pass, at 43 GB
     - as eco-4
   * - eco-6
     - 4c99243
     - eco-5 with the extraction in a process of its own, so the kept wires keep their patches (scratch change); the ECO stage only
     - -77.0 after the stage's route (-10.3 on the repair's own view)
     - -16,646
     - +3.9
     - 0 for every net, as eco-4
     - 120 router violations after 11 passes (45 min)
     - as eco-4
   * - trial s12-1
     - 4c99243
     - global route and repair; port drivers in a north band with the key register, own clock buffers for late port registers, clock gates in clusters of 2, 20% slew margin
     - -82.7 after repair (-139.9 first route)
     - -4,305
     - -23.4 at global route
     - 0
     - not run
     - 1,440,403 um of global route wire (full-2: 1,211,611)
   * - full-3a
     - 4118497
     - global route (stopped); slew margin of 20% from placement
     - not read
     - not read
     - not read
     - 0
     - not run
     - 1,461,157 um of global route wire; 8,590 placement buffers
   * - full-3
     - f61d382
     - global route and repair, first detailed-route pass (stopped)
     - -294.8 after repair (-369.1 first route, fitted capacitance)
     - -35,829
     - -10.4 at global route
     - 0
     - 16,609 at 40% of the first pass
     - 17,095 um2 (58%) at the tree stage; 1,458,159 um of global route wire
   * - exp-A
     - f61d382
     - global placement without the north output band
     - not read
     - not read
     - not read
     - not run
     - not run
     - 983,132 um of half-perimeter wire (routability 1.29)
   * - full-4
     - 5c008dd
     - global route, failed with congestion (GRT-0116)
     - not read
     - not read
     - +10.0 at the tree stage
     - 109 gcells after 30 extra passes
     - not run
     - 16,461 um2 (56%) at the tree stage; 1,498,976 um of global route wire
   * - route-loss-1
     - 4c99243
     - global route and repair of full-2r's tree with the wire capacitance fitted to full-2r's extraction; not detail-routed
     - -36.5 after repair (-155.1 first route); full-2r's 40 worst paths 20.3 ps from extraction on average (54.2 before)
     - -165 (-17,472 first route)
     - +1.9
     - 0, as full-2
     - not run
     - 16,706 um2 with macros (full-2r 16,592); 1,495 and 528 cells added or resized
   * - b0-1
     - 4c99243
     - the B0 stage on full-2r's final database with B0's constraints (10 ps hold uncertainty, 80 ps transition), read before the parasitics; stopped in its detailed route
     - -82.3 before the repair
     - -2,846 before the repair (constraints read without wires)
     - -23.4 before the repair (-4.96 with the parasitics read first)
     - not run
     - not reached
     - 2,852 hold buffers and 3,188 slew buffers added
   * - b0-1r
     - 4c99243
     - b0-1 with B0's constraints read after A0's parasitics, then fill, GDS, netlist and the whole sign-off of B0 (SIGNOFF FAIL)
     - -10.3 after the repair (-82.3 before it); -133.6 in sign-off after the stage's route
     - -37,530 in sign-off (1,178 endpoints)
     - +0.7 at FF (10 ps uncertainty)
     - 0 for every net (guides of 11,445 changed nets)
     - 324 router violations after 11 passes (70 min, 12 threads); 96 routing and 55 LVS shorts in sign-off; 2,942 pins over 80 ps at SS
     - 17,060 um2 (58%) after fill; 5,579 instances added (6.66%, budget 3%), 93 moved (0.11%, budget 2%)
   * - b0-2
     - 4c99243
     - the reworked ECO stage's repair step (estimated wires for its own nets, two rounds) on full-2r's routed database with B0's constraints; route step not run
     - -62.5 after the repair (-82.3 before it)
     - -1,188 after the repair
     - +4.2 after the repair
     - 0 for every net (guides of 14,662 changed nets)
     - not reached; 117 slew violations after the repair
     - 7,884 instances added (9.41%, budget 3%), 422 moved (0.50%, budget 2%)
   * - eco-7
     - 4c99243
     - the ECO stage of 6a93ac9 on full-2r's routed database (extracted nets kept, the repair's own nets estimated, unchanged wires kept in the route), then the final stage and sign-off
     - -35.5 extracted after the stage's route (-32.7 on the repair's view before it, -82.3 before the repair)
     - -3,440 (-112 on the repair's view)
     - +8.9 (+9.6 on the repair's view)
     - 0 for every net (1 min 53 s)
     - 603 router violations after 11 passes (58 min, 12 threads); sign-off -34.5 ps (332 endpoints, 3.16 ns), 222 slew pins at SS, 58 LVS shorts, DRC markers beyond the stock classes
     - 3,305 nets changed; 1,966 cells added or reshaped
   * - gp-a, gp-b, gp-c
     - 5c008dd
     - global placement and legalization from full-4's floorplan, one change each: step bound 1.03, no north band, routability mode off
     - -23.0 / -7.3 after the tree stage (gp-a, gp-b); gp-c not continued
     - not read
     - not read
     - none in the first global route (gp-a 1,354,130 um, gp-b 1,378,331 um)
     - not run
     - 968,763 / 979,172 / 1,044,190 um after detailed placement; all three converged without a divergence
   * - full-5
     - 5c008dd
     - the flow of 7288b5f from full-4's floorplan to GDS, whole sign-off without the ECO stage, own checks
     - -27.9 after the global route's repair; -45.8 extracted and at sign-off (671 endpoints)
     - -8,109 at sign-off
     - -8.0 at FF (9 endpoints), -3.1 at TT
     - none; router clean after 22 passes (75 min, 14 threads)
     - LVS clean, DRC passes; 895 slew pins at SS; port skew 44.87 ps (3 registers over)
     - 89,986 cells; 17,026 um2 (58%) at the tree stage
   * - eco-8
     - 5c008dd
     - the ECO stage on full-5's routed database: repair, then the route with kept wires (stopped at pass 11) and the route of every net (512af98)
     - -21.3 on the repair's view; -79.3 extracted after the route of every net (-45.8 before the repair)
     - -267 on the repair's view; -23,856 after the route
     - +5.0 on the repair's view; -65.2 after the route (bank slice 9's byte picks)
     - not read
     - kept wires: 1,013 violations after 10 passes; every net: clean after 22 passes (88 min), 868 slew pins; no sign-off
     - 2,339 nets changed; 1,248 cells added or reshaped
   * - eco-9
     - 5c008dd
     - eco-8's repaired database, the ECO stage's route of every signal net with the clock nets' wires kept (7e7b8b6), final stage, sign-off with --record, own checks
     - -41.9 extracted and at sign-off (82 endpoints; -21.3 on the repair's view)
     - -691 at sign-off
     - met at every corner (+3.0 at FF)
     - not read
     - 1 router violation (M3 spacing) after 29 passes (70 min); LVS and DRC pass; 618 slew pins at SS; port skew 40.87 ps, passes
     - 90,899 cells; 59.2% utilization
   * - eco-10
     - 5c008dd
     - eco-9's flow rebuilt from synthesis (7ac052f), then the step that mends the ECO route's last marker (ef04a9d), final stage, sign-off with --record, own checks
     - -41.9 at sign-off (82 endpoints)
     - -691 at sign-off
     - met at every corner (+3.0 at FF)
     - not read
     - ECO route left eco-9's one M3 marker; the mending step cleared it (24 min); routing, LVS and DRC pass; no M1 to M3 gap under 18 nm (own check); 618 slew pins at SS
     - 90,899 cells; 59.2% utilization

The RTL of place-2 was that of commit 110c006 before its last change (the
second low-ready cycle after a hold in ``phv_issue``). The hold figure of
place-2 is with ideal clocks and belongs to the clock tree
stage. The grt-trial run was made with trial clock-tree and routing scripts that
are not yet in the repository, on the place-2 database and its constraints from
before the lockup-hop bound (so its total WNS and worst hold are the lockup
hops). The records:

* ``synth_window.rst``: the first synthesis count and the choice of the
  extract window.
* ``place_1.rst``: the first placement and the causes of its misses.
* ``place_2.rst``: the placement that meets the clock.
* ``place_3.rst``: the CI run of the same flow, which did not meet the clock.
* ``grt_trial.rst``: a first clock tree and global route, and what they showed.
* ``place_4.rst``: the placement with a region for each bank pair.
* ``cts_grt_1.rst``: the clock tree and global route of place-4, and the router
  error that stopped the global-route repair.
* ``grt_2.rst``: the global route without repair and the first detailed-routing
  passes.
* ``place_5.rst``: placement after the lane-merge flattening, with and without
  cell padding, and with the byte picks registered in the slices.
* ``route_2.rst``: route-2's clock tree, global route and detailed route, and
  why route-1's global route failed.
* ``route_3.rst``: route-2's detailed route again, where its last violations
  sit, and the stock and own repairs at global route.
* ``route_4.rst``: the first routed database, GDS and whole sign-off run, and
  the misses that it showed.
* ``grt_6.rst``: the metadata pair lowered, through the repair and second
  global route, and two trial trees (cts-7, cts-8).
* ``grt_7.rst``: the repair at global route on the kept first route, and the
  tree's spread that stops it.
* ``grt_8.rst``: place-7, the aligned tree, and the first global route that
  detoured the tree's trunk around the congestion above the metadata pair.
* ``grt_10.rst``: first global routes with the clock nets on M6 and M7, and
  the tree's trunk still detoured where it crosses the bank row.
* ``place_6.rst``: the lane match in a strip of its own above each bank pair,
  where global placement spends its time, and the three placements that failed
  or were dropped on the way.
* ``cts_9.rst``: the port registers' clock arrivals and the clock-pin slew
  after the tree, what spread them and how the tree stage now aligns them.
* ``ci_1.rst``: where the CI run spends its time, the make changes that
  shortened it, and why global placement's first timing-driven repair keeps it
  near 30 minutes.
* ``cts_10.rst``: the clock gates split by location before the tree, what that
  did to the gated trees, the hold repair and the gates' enables, and the
  departure output gate's enable, which got worse.
* ``trunk_1.rst``: a clock trunk of our own across the bank row, and why it
  was dropped.
* ``grt_11.rst``: the clock nets routed alone first, the trials that led
  there, and what the repair at global route then left.
* ``place_8.rst``: the departure output register held in a band at the east
  edge, what it did to the output gate's enable after the tree, and the
  departure request loop that followed it east before the tree's repair.
* ``grt_12.rst``: the departure band, the tree stage without placement
  regions and the clock nets routed alone, together through the repaired
  global route.
* ``place_9.rst``: the departure control held between the queue and the east
  edge, which brought the request loop back, and the key window's side
  multiplexers held over the row, which brought the key register back.
* ``eco_1.rst``: the ECO stage's first run, on route-4's layout, and the
  incremental global route that stops it.
* ``route_5.rst``: the first two detailed-routing passes of grt-12, where it
  was stopped.
* ``eco_2.rst``: guides for the ECO's changed nets from a global route of
  their own, and why the stage then routes every net again.
* ``full_1.rst``: the first make from a clean checkout through every stage
  and the whole sign-off, and where its detailed route leaves its violations.
* ``eco_3.rst``: the ECO stage's repair on full-1's routed layout.
* ``full_2.rst``: why full-1's router crowded above the row, legalization
  without the placement regions, a deeper clock tree and its trials, full-2's
  route, the ECO stage's route that failed with guides routed alone, and
  full-2r's sign-off on the detailed route.
* ``eco_4.rst``: the ECO stage with guides from a route of every net, and
  why its new route undoes the repair.
* ``eco_5.rst``: the ECO route that keeps the unchanged nets' wires, and the
  extraction that had already dropped their patches.
* ``eco_6.rst``: the same route with the patches kept, which converges but
  leaves the timing as eco-4's, and the repair that times its own nets
  without wires.
* ``eco_7.rst``: the ECO repair with its own nets estimated beside the
  extraction of the others, the scale of that estimate, and the stage's
  figures after its route against sign-off's.
* ``own_checks.rst``: the project's own checks after layout and how each was
  seen to fail.
* ``trial_s12_1.rst``: the north output registers held at their pins with the
  key register, a 20% slew margin, clock buffers of their own for late port
  registers, and why the key register and the global route's margin came back.
* ``full_3.rst``: the closure changes together, the placement that spread
  over the whole outline, and the global route that lost the timing.
* ``b0_1.rst``: the B0 stepping's timing ECO on full-2r's routed database,
  its constraints read before and after the parasitics, what it added against
  the 3% and 2% budgets, B0's sign-off, and the reworked ECO's repair (b0-2).
* ``full_4.rst``: three global placements side by side, the compact one
  taken through the tree stage, and the global route that ended congested.
* ``full_5.rst``: the placer's divergence and the three placements that
  traced it, the step bound, and full-5 from placement to sign-off: the
  first route without violations, LVS and DRC clean.
* ``eco_8.rst``: the ECO stage's repair on full-5's route, its route with
  kept wires that converged too slowly, and the route of every net, clean
  but with the clock nets rerouted from guides of a shared route.
* ``eco_9.rst``: the ECO stage's route of every signal net with the clock
  wires kept, its sign-off against full-5's, and why the stage is now on by
  default.
* ``eco_10.rst``: eco-9's flow rebuilt from synthesis, the ECO route's one
  marker traced to a VSS via pad 15 nm from a signal wire on M3, the own
  spacing check on the unmended and the mended layout, the step that mends
  it, and the sign-off without a router violation.
