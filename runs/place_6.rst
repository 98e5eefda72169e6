================================================================
Place-6: the lane match above the row, and global placement time
================================================================

Run place-6 is the placement stage of the current flow (RTL of commit 4c99243,
floorplan and grid of commit 0a0d25a) taken again from the floorplan's
``3_2_place_iop.odb``, at four threads on a shared machine, with the stock
metrics left out. The reference is the main build's ``3_place.odb`` of the same
flow before these changes (called base below), built at eight threads. It
took five placements, place-6a to place-6e. Place-6e is the result, place-6b
had the strip 10 um high on a 6 um band and is quoted where it differs, and
the other three failed or were dropped, as described below. Placed timing was
read with OpenSTA, the functional constraints, placement parasitics, ideal
clocks and the slow corner only.

Placed timing
=============

The worst paths of the base placement ran from the ``upd_slot`` and
``upd_be`` ports to the byte picks of the slices::

   upd_slot[54] (in)                    355.0
   input1229/Y   BUFx12f (116.9, 136.9)  401.0
   place52959/Y  BUFx5   (116.9, 136.6)  433.4
   place52953/Y  BUFx3   (111.6,  95.3)  483.5
   wire55139/Y   BUFx6f  (129.7,  92.9)  515.5
   wire55138/Y   BUFx6f  (143.3,  92.6)  546.2
   place52951/Y  BUFx3   (167.0,  94.0)  590.4
   bank_slice[6].slice/_1334_/Y  NOR2   639.6
   ... 5 more levels and a buffer of the lane match
   bank_slice[6].slice/merge.pick[48]/D  885.0   slack -52.0

The 355 ps input budget and the setup and uncertainty leave 478 ps. About
235 ps of it went into the port buffer and the broadcast to the slice, and
286 ps into the lane match. The match is the same logic in every slice, but
its slack ranged from -52.0 to +42.5 ps with where it sat. Global placement
pulls the match toward the write pins at the south half of the macros, which
its 72 pick flops feed, and in five slices it ended under the row (picks at
y = 40 to 52 um), so the broadcast had to go round the macros. Those slices
were at -52.0 to -7.4 ps, and the ones whose picks sat above the row at +16.5
to +42.5 ps. The timing-driven weights were on and did not keep the match up,
since the broadcast nets span the whole row anyway and each pick flop drives
eight byte selects toward the write pins.

The lane match of each slice (the pick and taken flops and every cell that
reaches them through logic alone, about 50 um² a slice) now has a region of
its own, an 8 um strip on top of its pair's band, on the update side of the
macros (``flow/scripts/regions.tcl``). The pick-to-write path had 380 ps of
slack and loses about 20 of it. Every slice's request path now passes, and
so does the update's write cycle:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - From (worst path, ps)
     - base
     - place-6e
   * - ``upd_*`` ports to the bank slices' picks
     - -52.0 to +42.5
     - +19.2 to +83.5
   * - ``upd_*`` ports, all endpoints
     - -52.0
     - -0.3 (``update/write_now``)
   * - write flag to the macros
     - -19.1
     - +66.8
   * - lane data to the macros
     - +34.2
     - +149.6
   * - picks to the macros
     - +380.4
     - +362.1
   * - key crossbar registers
     - +1.7
     - -50.0
   * - departure registers
     - +21.6
     - -25.5
   * - ``hdr_in_*`` ports
     - +18.9
     - +15.7

The worst endpoint is now a key register (``key_xbar/key_data_reg[211]``),
whose paths were -5.6 ps in place-6b and -44.4 ps in grt-6 with the same
crossbar logic, so that group moves by tens of picoseconds from one placement
to the next and needs its own look. The total fell from -1,978.7 to -347.9 ps.

No RTL change was needed for the update. Should the request paths need more
margin later, each slice could register its 64 lane hits instead of the
picks and do the byte priority (two or three levels, about 100 ps) in the
write cycle. The picks would then reach the write pins with about 260 ps to
spare, and the write cycle's binding paths, the write flag and the lane data
from the update register, would not change, since the picks still arrive
before the lane data.

Global placement time
=====================

The log of place-6e, with every line stamped, shows where the 848 s of
``global_placement`` went::

   11:25:53 global_placement -density 0.6 ... -routability_target_rc_metric 1.3
   11:26:16 [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   11:35:04 [INFO RSZ-0038] Inserted 13111 buffers in 3677 nets.
   11:36:28 [INFO GPL-0106] Timing-driven: worst slack -4.444e-10
   11:37:04 [INFO GPL-0090] Routability finished. Target routing congestion achieved succesfully.
   11:37:13 [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   11:39:35 [INFO GPL-0106] Timing-driven: worst slack -4.444e-10
   11:40:01 Took 848 seconds: global_placement ...

The two timing-driven passes took 10.2 and 2.4 minutes, most of it in the
first repair of the unbuffered netlist (8.8 minutes for 13,111 buffers, where
the resize stage's repair takes 58 s). The Nesterov iterations cost about
0.2 s each, so the base placement's 14 routability rounds (1,019 iterations,
its estimate going from 1.377 to 1.235 against the tool's target of 1.01) were
about 4 of its 13 minutes. Routability mode now stops at 1.30, which place-6e
reached in the second round (1.573, 1.275). Two other settings were tried and
dropped:

* Without timing-driven placement (place-6d) global placement took 107 s, but
  the key crossbar missed by 298.4 ps after resizing (TNS -15.7 ns).
* With one timing-driven pass at 20% overflow (place-6c) it took 772 s, since
  that pass then does the first repair, and its legalization failed (below).

The stock metrics of the synthesis, floorplan and placement stages are left
out. Without them the resize stage took 99 to 132 s and detailed placement 99
to 159 s, against 259 and 223 s.

Legalization
============

Three of the first placements failed in the detailed placer:

* Place-6a, with a 10 um strip on top of the former 12 um band, left 44
  resizer buffers at y = 68 um over the row more than 100 rows from a free
  row (DPL-0036). The regions over the row are 51.6 um high again, with 2 um
  under the row.
* Place-6c and place-6d, with a 6 um band and a 10 um strip, failed on a
  pair's column (``DPL-0017 cannot place instance bank_slice[1].slice/bank/macro``):
  one cell of the group found no site, and the fallback that places the
  whole group again then tried to move the macro. Global placement had the
  columns 77% full. With the band and the strip at 8 um each they are 69% and
  78% full, and place-6e legalized (0.8 um average, 30.2 um largest
  displacement).

Congestion
==========

Both placements were routed globally with the layer settings of
``flow/scripts/route.tcl`` and 30 extra iterations at most, without a clock
tree, so the 1,117-pin clock net is routed as one signal net and the figures
compare only with each other.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - base
     - place-6e
   * - GPL routability rounds, estimate at the end
     - 14, 1.233
     - 2, 1.273
   * - overflowed gcells after 5 extra iterations
     - 8
     - 175
   * - extra iterations to no overflow
     - 9
     - 13
   * - wire length
     - 1,288,636 um
     - 1,357,259 um (+5.3%)
   * - resource used, M2 to M7
     - 41.6%
     - 44.0%
   * - global route run time
     - 3 min 7 s
     - 6 min 5 s

Both routes end without overflow, but place-6e needs more iterations. After
five of them its overflow sat in the channel between the row and the
metadata pair (x = 80 to 105 um, y = 40 to 46 um) and in the metadata column
under it, where the base had none. With the band under the row cut to 2 um,
more of that channel is open to the top level, and between x = 70 and 150 um
it holds 427 um² of cells against 382 um² in the base, while the lowered
metadata pair was meant to leave it for wires (run grt-6). A partial
placement blockage there is the next thing to try.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - base (main build, eight threads)
     - place-6e (four threads)
   * - WNS, placed, SS
     - -52.0 ps
     - -50.0 ps
   * - TNS
     - -1,978.7 ps
     - -347.9 ps
   * - failing endpoints
     - 99
     - 24
   * - design area
     - 15,801 um² (54%)
     - 15,904 um² (54%)
   * - global placement stage
     - 914 s (802 s in ``global_placement``)
     - 960 s (848 s)
   * - resize stage
     - 259 s
     - 99 s
   * - detailed placement stage
     - 223 s
     - 99 s

On place-6e's database the floorplan check passes every item (18,384 cells of
the region groups inside their regions), and ``signoff run --early`` passes
lock, placement, exceptions, constrained and sdc (SIGNOFF PARTIAL, 207 s at
four jobs).

Not run or not checked: ``.ci/run`` as a whole, so the CI time at eight
threads is not measured. At four threads place-6e's global placement took
longer than the base's at eight (848 against 802 s), although it ran 461
iterations against 1,353, because the timing-driven repair gains little from
threads. Counting the routability rounds (about 3 minutes at eight threads)
and the stock metrics (4 to 5 minutes over the floorplan and placement
stages), CI should be about 8 minutes shorter than its 38 to 43 minutes, so
the first timing-driven pass still keeps it well above 20. The metadata
slices' lane match, which stays in its column under the row, was not moved
(-17.0 ps in place-6b, +11.9 and +27.9 ps in the base). Hold was not read.
