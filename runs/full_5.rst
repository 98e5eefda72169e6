===============================================================
Full-5: global placement that converges, and the whole flow
===============================================================

Full-5 took the RTL of commit 5c008dd (unchanged since) and the flow of
commit 7288b5f, whose only change for the layout is the placer's step bound
(``MAX_PLACE_STEP_COEF = 1.03`` in ``flow/place.mk``). Synthesis and the
floorplan were full-4's, reused from its build folder, since their inputs
had not changed.

Placement: the divergence
=========================

Full-4's record left open why every run of the round routed 18 to 24% more
global wire than full-2. Its log and full-2's show the same event at the
end of global placement. Every placement region (the pairs, the requests,
the metadata, the window select and, since this round, the north output
band) has its own density penalty, and each stops when its overflow falls
under 0.1. While they stop one after another, between iterations 412 and
437, the rest of the block keeps moving, its overflow rises again (full-2:
0.097 to 0.199; full-4: 0.157 to 0.237), the wire grows by a fifth within
20 iterations, and the placer reports a divergence and goes back to the
snapshot of least wire::

   full-2  [WARNING GPL-0999] Revert to iter:  412 overflow: 0.116 HPWL: 817025774
   full-4  [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0637227, HPWL increase: 25.7472%.
           [WARNING GPL-0999] Revert to iter:  373 overflow: 0.194 HPWL: 831810082

Full-2's snapshot was near the target; full-4's was at 0.194, so its
legalization had to spread the overlap (98,850 um of displacement against
41,717 um) into clumps that the global route could not clear (109
overflowed gcells, GRT-0116). Which snapshot a run gets back to is chance,
which is why the outcome followed small changes of the input (full-3,
full-4).

Three global placements of full-4's netlist ran side by side at four
threads (about 10 minutes each), each one change from full-4:

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 14 13 13

   * - Global placement
     - end
     - placement repair
     - legalized wire (um)
     - displacement (um)
     - detailed placement (um)
   * - full-4 (step bound 1.05, north band)
     - reverted to 373 (0.194)
     - 1,784 buffers, 38 nets
     - 937,199
     - 98,850
     - 929,904
   * - gp-a: step bound 1.03
     - converged at 779 (0.0985)
     - 5,017 buffers, 1,675 nets
     - 976,259
     - 34,403
     - 968,763
   * - gp-b: no north band, 1.05
     - converged at 454 (0.0942)
     - 5,112 buffers, 1,803 nets
     - 986,785
     - 37,525
     - 979,172
   * - gp-c: routability mode off, 1.05
     - converged at 401 (0.0960)
     - 5,448 buffers, 1,985 nets
     - 1,052,236
     - 36,135
     - 1,044,190
   * - full-2 (1.05, its RTL and flow)
     - reverted to 412 (0.116)
     - 4,000 buffers, 1,178 nets
     - 877,097
     - 41,717
     - 869,626

Gp-c repeated the routability-off placement of full-4's record to the
micron (1,052,236 um), so the placements repeat at a fixed thread count.
The smaller step alone and the band's removal alone each avoided the
divergence here; the step bound is the change that keeps the band, and it
is the one committed. A converged placement has more wire at the end of
detailed placement than full-2's lucky snapshot (969 against 870 thousand
um): the half-perimeter of the bank slices' own nets grew from 144,916 to
177,822 um and the key crossbar's from 215,769 to 234,843 um, where the
slices' cells sit a little wider (standard deviation in y 17.6 against
18.6 um on average). That was not traced further.

Gp-a and gp-b then went through the tree stage and the global route:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - gp-a (full-5)
     - gp-b
     - full-2
   * - setup after the tree stage (ps)
     - -23.0
     - -7.3
     - -5.4
   * - first global route, signal wire (um)
     - 1,354,130, no overflow
     - 1,378,331, no overflow
     - 1,211,611
   * - setup before the global route's repair (ps)
     - -120.4
     - -178.7
     - not comparable (platform capacitance)
   * - after it: setup, hold (ps)
     - -27.9, -12.2
     - -92.2, -11.4
     - -18.8 (platform capacitance)

Gp-b's global route was stopped there. Gp-a is full-5.

Detailed route
==============

The router (14 threads, ``DETAILED_ROUTE_END_ITERATION = 30``) converged to
no violations at its 22nd pass, in 75 min 29 s with 36.9 GB at its peak
(full-2: 15 violations when it stopped after 11 passes, 41 min). Violations
at the end of each pass::

   50246 26502 26168 5811 3163 2513 1603 1181 760 451 216 152
      78    50    42   42    6    6    3    3    3    0

The extraction after the route (the ECO stage's own reading, below) gave
-45.8 ps of setup, 18 ps below the global route's -27.9 ps, where full-2
lost 63.5 ps between the two: the global route's repair now times wires
with capacitance fitted to extraction (route-loss-1).

Sign-off without the ECO stage
==============================

``make signoff`` (``ECO=0``, the default of commit 7288b5f) then ran the
final stage, the whole sign-off at 12 jobs and the own checks, 37 minutes
in all::

   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row phv_file:lvs: remove the row
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 895 pins over; worst wire55804/A 0.3476 ns (at most 0.1)
           fail slew/func/TT: 154 pins over ...   fail slew/func/FF: 129 pins over ...
   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.045821 ns (at least 0), key_xbar/select_index[33]$_DFF_P_/QN to
                key_xbar/key_data_reg[76]$_DFF_P_/D; 671 of 24295 endpoints miss, by 8.109 ns in all
           fail hold/func/TT: -0.003146 ns (at least 0), hdr_in_data[122] to arrival/beat_entry[0].data[122]$_DFF_P_/D
           fail hold/func/FF: -0.008 ns (at least 0), ...; 9 of 23673 endpoints miss, by 0.02901 ns in all
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row phv_file:routing: remove the row
   OPEN  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.044872 ns (at most 0.04444), key_xbar/key_table_reg[2]$_SDFFE_PN0P_/CLK
                at 0.3945, mean 0.3496; 3 of 4324 port registers over
   PASS  drc          3 of 3 items passed
   FAIL  record       10 of 19 items passed
   SIGNOFF FAIL phv_file (not signed off): 22 passed; failed: routing, lvs, record; open: slack, clocks,
   electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Routing, LVS and DRC are clean for the first time: the only failures of
those checks are the open-items rows that they no longer need. The record
check fails because ``runs/signoff.csv`` still holds full-2r's figures.
Against full-2r:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - full-2r
     - full-5 (no ECO stage)
   * - setup at SS
     - -82.3 ps, 480 endpoints, 5.43 ns
     - -45.8 ps, 671 endpoints, 8.11 ns
   * - hold
     - met (+0.13 ps at FF)
     - -8.0 ps at FF (9 endpoints), -3.1 ps at TT (1), on header inputs
   * - pins over 100 ps at SS, TT, FF
     - 3,454, 211, 139
     - 895, 154, 129
   * - port-register skew at SS
     - 57.9 ps (2 registers over)
     - 44.87 ps against 44.44 (3 registers over)
   * - router violations, LVS shorts, DRC beyond stock
     - 15, 1, none
     - 0, 0, none (DRC passes)
   * - SLVT share, hold buffer area (own check)
     - 1.42%, 3.27%
     - 2.74%, 4.29% (6,033 cells)
   * - cells after layout
     - 83,768
     - 89,986

The worst setup path runs, as in full-2r, from the key window's select
register through its buffer tree (nine buffers after the register) into
the key register's multiplexer (``setup.rpt`` of sign-off at SS)::

   key_xbar/select_index[33]$_DFF_P_/QN           0.0803    0.4954 v
   key_xbar/place47317/Y (BUFx5_ASAP7_75t_L)      0.0400    0.7167 ^
   ...
   key_xbar/place47311/Y (BUFx2_ASAP7_75t_L)      0.0775    1.0305 ^
   key_xbar/_22836_/Y (AO221x1_ASAP7_75t_L)       0.0328    1.1951 ^
   data arrival 1.1954, required 1.1496

The port-skew miss is on the key table's output registers, now in the north
output band. The own checks: scan shift passes (16 chains of 671 and 672),
four-state passes, layout figures pass; ``make b0-room`` counts 49 hold
endpoints under 5 ps and 11,975 pins between 80 and 100 ps at SS, so even
with the tree stage's slew repair aimed at 80 ps the B0 budget is not
there; ``make key-latency`` fails as listed.

.. image:: route/full_5_final.png
   :width: 600
