========================================================
Route-2: slice byte picks, padding, and the first layout
========================================================

Run route-2 is the flow of commit 0281a0e and its successors: the byte picks
registered in each slice, cell padding, and the pass-through flops held at
their edges. Its placement is compared with place-5 and route-1 in
``place_5.rst``. Route-1, the same flow on the older RTL, ran alongside it up
to global routing as a reference.

Clock tree
==========

The first tree of route-2 repaired setup to -7.9 ps and then lost it in
legalization:

::

   repair_timing ... -setup     final ... -7.868  departure/out_gate/icg/ENA
   repair_timing ... -hold      final ... +5.5%  -31.647  bank_slice[9].slice/bank/macro/wdata_in[24]
   detailed_placement           total displacement 48169.1 u, max displacement 49.7 u
   worst slack max -278.00, tns max -4696.77, worst slack min -33.71

The worst path after legalization runs from the lane-data register through
the byte select of bank 4, with two ``HB4xp67`` delay cells (217 ps each at
SS) between the AND-OR gates. Registering the byte picks beside the macros
made the paths from the pick flops to the macro pins short, so the 50 ps hold
time of the macros now needs delay on them, and hold repair put that delay
behind the gate that the picks share with the lane data. The repair had
checked it against setup, but the legalization that followed moved the
several thousand new cells, many of them crowded at the macros' pin edges, by
up to 50 um.

Three changes followed (``flow/scripts/post_cts.tcl`` and
``flow/scripts/hold_cells.tcl``): hold repair keeps 50 ps of setup slack, the
``HB4xp67`` cell is no longer offered to it (about 60 ps at the fast corner
but 220 ps at the slow one), and the cells are legalized right after hold
repair, so that the electrical and setup repairs that follow see where they
stand before a last legalization. The second tree:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After the tree
     - First
     - Second
   * - Setup WNS / TNS (ps)
     - -278.0 / -4,696.8
     - -42.7 / -551.0
   * - Hold WNS (ps)
     - -33.7
     - -31.0
   * - Hold-repair area
     - +5.5%
     - +5.1%
   * - Last legalization, total and largest move
     - 48,169 um, 49.7 um
     - 11,357 um, 44.4 um

Hold repair now leaves about 30 ps of hold at the macros' write pins, which
the ECO stage takes on with extracted parasitics.

Global route
============

With the reserve of the earlier runs (50% on M2, 40% on M3, 5% above), global
routing did not converge. After one extra iteration 4,574 gcell edges
overflowed, after five 1,290, and route-1, on the older RTL, still had 373
after the thirty that the flow allows and failed:

::

   Total          4250009       2362873           55.60%             8 /  4 / 373

The overflow sat in two places: over the key crossbar and the top edge of
the bank row between x = 60 and 160 um, and around the metadata column at the
south edge. A scratch global route of route-2's tree with 30% on M2 and 25% on
M3 cleared it after 18 extra iterations, so the flow now uses those figures
(``flow/scripts/route.tcl``), and route-2's global route with them ended
clean after 30 minutes:

::

   M2              607736        375212           61.74%             0 /  0 /  0
   M3              911930        531225           58.25%             0 /  0 /  0
   M4              856155        479707           56.03%             0 /  0 /  0
   Total          4677245       2195372           46.94%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1476710 um

On global-route parasitics, with no repair at this stage:

::

   tns max -47146.29
   worst slack max -223.28
   worst slack min -91.18

The worst path is the write flag to bank 4's write data. Besides the wire,
it carries two nets with slews of 237 and 267 ps that the tree stage's
electrical repair, on placement parasitics, had not seen: a branch of the
clock tree (fanout 14, 65 fF) and the write flag's buffer in the slice
(fanout 15, 45 fF). The electrical and timing repairs on extracted parasitics
are left to the ECO stage.

Detailed route
==============

Detailed routing started from that global route at 15:06 with eight threads.
Pin access took about two minutes (ten in grt-2), and the first pass took 48
minutes and 30.4 GB and ended with 54,230 violations, against 99,007 in grt-2:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    827      0    658      0    181      0     80      0
   EOL                  0   3333      0   1040      0    836      0    154      0     35      0      4
   Metal Spacing       71   1505      0   2047      0   1036      0    167      0     52      0      6
   Recheck             19   3426      0   2371      0   1002      0    419      0    167      0     40
   Short                0   5372    303   1884     72   2045     66    729     33    439     10     68
   eolKeepOut           0  14952      0   3413      0   4282      0    863      0    210      0     12
   Total wire length = 1281790 um.

End-of-line keep-outs on M2 are still the largest class (28% of the total),
with shorts on M2 next, so padding halved the count but pin access on M2 is
still where the router works hardest.

The second pass took 57 minutes (33.5 GB at its peak) and ended with 24,357:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    692      0    566      0     66      0     32      0
   EOL                  0   1383      0    665      0    677      0    167      0     34      0      8
   Metal Spacing       49    562      0   1499      0    627      0    139      0     31      0      8
   Short                0   2137    132   1077     27   1168     31    243      7     81      4      4
   eolKeepOut           0   5340      0   2155      0   3327      0    767      0    168      0     24

The count more than halved from the first pass to the second, where grt-2's
had fallen by 8% in the part of its second pass that it reached. The later
passes, each shorter than the one before:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pass
     - Violations after it
     - Time
   * - 1
     - 54,230
     - 48 min
   * - 2
     - 24,357
     - 57 min
   * - 3
     - 25,348
     - 46 min
   * - 4
     - 4,140
     - 25 min
   * - 5 to 11
     - 2,719 (in pass 5), 1,474, 1,117, 897, 751, 669, and 478 after pass 11
     - about 5 to 9 min each

The route converges, but it falls by only 10 to 20% a pass from pass 6 on, and
it had not finished when the session ended after about four hours of detailed
routing. No routed database, GDS or sign-off run came out of it. The next run
starts detailed routing after the repair at global route (below), so it will
be routed again from there.

Repair at global route
======================

The global-route stage's own repair had been switched off after grt-1, where
it stopped with GRT-0183 on a clock trunk net that carried a non-default
rule. Since the clock nets keep default rules now, it was tried again on a
copy of route-2's tree, with four threads, beside the detailed route:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Result
     - Time
   * - global route (same as route-2)
     - 0 overflow, 1,476,710 um
     - 28 min
   * - electrical repair, GRT parasitics
     - 927 slew violations, 1,551 buffers, +1.2% area
     - 15 min
   * - setup repair
     - -223.3 to -30.3 ps, TNS -58.8 ps (5 endpoints)
     - 51 min with hold
   * - hold repair
     - 1,853 endpoints, -19.6 ps left (TNS -164.0)
     -

It ran through without the router error, so the flow now repairs at global
route (``flow/route.mk``), and detailed routing starts with timing nearly met.
