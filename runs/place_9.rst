==================================================================
Place-9: departure control and the key window side held by regions
==================================================================

Place-9 takes main's floorplan (RTL of commit 4c99243, flow
of commit c5b8ab4) through placement with two more regions, in three versions.
Place-9a holds the departure control in a box beside the metadata column and
the key window's side flop over the middle of the row (commit 4ecd240).
Place-9b puts the side flop's multiplexers into one strip along the whole row
and failed in detailed placement. Place-9c splits that strip over the eight
pair columns (commit 6368234). The tree stage, unchanged, ran on place-9c as
cts-13 and failed in its last legalization, and so did cts-12's tree stage on
the same placement (cts-13b). Every stage ran at four threads. The references
are place-7, and place-8b and cts-12 from the run record of place-8.

Placed timing was read with OpenSTA at SS with the functional constraints,
placement parasitics and ideal clocks. The tree figures come from the stage's
log, since no ``4_cts.odb`` was written.

Cause
=====

In place-8b the departure request loop crossed the core three times. The
queue stayed at the south-west corner, the request decode followed the
departure control east to x = 133 um, and the issue logic's two gates that
turn ``depart_request`` into ``depart_grant`` sat at x = 31 um, one of them
beside the issue registers at the north edge::

   departure/queue_occupied/QN                    (  9.7,  19.4)     60.5
   departure/_12018_/Y      AOI221, request       (132.8,  27.0)    207.9
   issue/place46165/Y       13 buffers west       ( 34.7,  28.9)    583.4
   issue/_1219_/Y           INV                   ( 30.6, 128.2)    680.0
   issue/_1245_/Y           NOR2, grant           ( 31.2,  41.9)    783.6
   place39169/Y             3 buffers east        (128.7,  28.4)    959.0
   departure/entry_reserved[3]/D                                   1043.4   slack -204.5

The same start reached the queue pointers (-190.0 ps) and the slices'
``macro_read`` flops (-167.5 ps), 101 endpoints in all.

The key register, the second group, missed by 116.8 ps in place-8b against
50.0 ps in place-7. Its worst paths start at the flop that picks the low or
high banks of the extraction window, which drives one two-input multiplexer
per window bit (640). The read registers that feed those multiplexers sit at
the top of the bank row (y = 70 to 88 um), and the field multiplexers they
feed are north of it, but the flop sat south of the row with the profiles
(147.5, 30.8) and part of its multiplexers with it. The worst one was at
(67.4, 38.1), reached at 422.4 ps, and its output crossed the row again to
the north.

Fix
===

``flow/scripts/regions.tcl`` now builds two more groups.

The departure control group takes the 28 flops of the entry flags, slot tags
and output beat counter, the logic in front of their D pins inside the
departure unit, the request decode, and the issue logic's gates between
``depart_request`` and ``depart_grant``. Cells already in the output band
stay there. The box is square, sized for half density, against the metadata
column's west side and centred on the ``hdr_out_ready`` pin's height, which
is about where place-7 had the control (x = 77 to 88 um)::

   [INFO FLW-0848] Region departure_control: 110 cells, 17.9 um2, x 87.02 to 93.01 um, y 14.20 to 20.19 um.

The window side group takes the side flop, its buffer tree from synthesis and
the first cells behind the tree (the multiplexers), in one strip over each
pair's lane-match strip. It is sized at three times the cells' area, because
the placers' padding adds about two thirds to cells of this size::

   [INFO FLW-0849] Region window_side: 1425 cells, 125.1 um2, over the 8 pair columns, y 95.94 to 98.75 um.

In place-9a the side flop alone had a box over the middle of the row. The
flop went north, but 793 crossbar cells stayed under the row (492 in
place-8b), and the key register came back to -50.4 ps only. In place-9b one
strip ran along the whole row. Global placement and resizing went through,
but two arrival cells that the resizer left in the channel between pairs 2
and 3 at y = 71.5 um were more than 100 rows from a free row, since the
regions over the row were now about 54 um high (51.6 before)::

   [INFO DPL-0035]  arrival/_6382_
   [INFO DPL-0035]  arrival/_4957_
   [ERROR DPL-0036] Detailed placement failed.

In place-9c the channels between the pairs stay open, and detailed placement
passed.

Results
=======

.. list-table:: Placed (ideal clocks)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - place-7
     - place-8b
     - place-9a
     - place-9c
   * - WNS, TNS (ps)
     - -49.95, -347.9
     - -204.5, -8,857
     - -68.2, -1,378
     - -26.2, -707.4
   * - failing endpoints
     - 24
     - 101
     - 84
     - 73
   * - request loop, ``queue_occupied`` to ``entry_reserved`` (ps)
     - +270.0 (worst to ``entry_reserved``)
     - -204.5
     - +442.9
     - +482.7
   * - worst to ``entry_reserved``, queue pointers (ps)
     - +270.0, +254.7
     - -204.5, -190.0
     - +345.5, +134.3
     - +396.5, +152.8
   * - worst to the slices' ``macro_read`` (ps)
     - +195.9
     - -167.5
     - +215.1
     - +270.7
   * - output gate's enable, before the split (ps)
     - +134.3
     - +246.4
     - +284.5
     - +251.5
   * - ``hdr_out_ready`` to the band's flops and the control (ps)
     - +83.7
     - +102.2
     - +62.2
     - +17.0 (``out_sop``)
   * - into the output register (ps)
     - -5.8
     - +38.7
     - -68.2
     - +42.2
   * - output register to ``hdr_out`` pins (ps)
     - -25.5
     - +145.7
     - +152.2
     - +230.3
   * - key register (ps)
     - -50.0
     - -116.8
     - -50.4
     - +48.3
   * - update's byte picks and taken flags (ps)
     - +15.8
     - -2.2
     - -9.7
     - -26.2
   * - ``entry_valid`` flops at x (um)
     - 79 to 83
     - 135 to 140
     - 87 to 93 (box)
     - 88.6 to 90.6
   * - design area
     - 15,904 um2 (54%)
     - 15,920 um2 (54%)
     - 15,944 um2 (54%)
     - 15,629 um2 (53%)

In place-9c the request loop's worst path to ``entry_reserved`` now starts at
the issue registers' ``read_grant`` (+396.5 ps). The key register's worst path
reaches its multiplexer at 366.2 ps, at (145.4, 98.5), and ends at +48.3 ps.
The worst group is now the update's byte picks and taken flags, from the
``upd_slot`` pins to the lane match of pair 0 (-26.2 ps). All 73 failing
endpoints are in that group. Place-9a's worst path was one output register bit
whose beat entries 2 and 3 sat at the north edge (127, 135) while entries 0
and 1 sat under the row, so the bit's select went north and its data came back
south before crossing to the band. No such split limits place-9c.

Tree stage
==========

Cts-13 ran the tree stage of commit c5b8ab4 on place-9c and failed in its last
legalization, after the hold repair::

   [INFO RSZ-0032] Inserted 4265 hold buffers.
   [INFO FLW-0891] 829 cells joined the group of the region that holds them.
   [ERROR DPL-0017] cannot place instance departure/out_data\[314\]$_DFF_P_.

The failing flop is in the output band. Since cts-12 ran before the tree
stage put repaired cells into their regions' groups (commit c5b8ab4), cts-13b
ran cts-12's tree stage (commit e33e606, which differs only by that join)
on the same placement. It failed at the same flop with the same figures, so
the join is not the cause. The band held 53% of its area in cells in both
place-8b and place-9c, and 55% after cts-12. The cause was not traced.

The stage's own log gives the only figures after the tree, before the hold
repair and the failed legalization, so they are not confirmed:

.. list-table:: Tree stage's setup repair (SS, from the log)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - cts-12 (place-8b)
     - cts-13, cts-13b (place-9c)
   * - setup before the repair (ps)
     - -287.3 (``entry_reserved``), 387 endpoints
     - -151.7 (update's clock gate copy), 684 endpoints
   * - setup after the repair (ps)
     - +0.14
     - -8.97, TNS -20.2, 3 endpoints (update's clock gate copies)
   * - hold endpoints, hold buffers
     - 5,204, 2,718
     - 4,207, 4,265

Where the output gate's enable, the port registers and the request loop
stand after the tree on place-9c is therefore not known.

What failed
===========

Place-9b failed in detailed placement (DPL-0036), and cts-13 and cts-13b in
the tree stage's last legalization (DPL-0017), as described above. The gain
after the tree (cts-12: WNS -17.4 ps, the output gate's enable +0.7 ps) has
not been shown on place-9c.

In place-9c the path from ``hdr_out_ready`` to ``out_sop`` goes from the band
to the control box and back (+17.0 ps placed), because the gate that combines
``out_load`` with the beat counter sits in the box. The byte picks of pair 0
are 24 ps worse than in place-8b, and the strips may have cost part of that,
since the lane broadcast runs just above them. Neither was traced further.

Not checked
===========

No global or detailed route was run, so routed timing and the congestion that
the strips add above the lane-match strips are not known. ``signoff run
--early`` and the equivalence check were not run on these databases. Moving
the ``hdr_out_ready`` pin to the middle of the east pin group was not tried.
The floorplan check (``scripts/check_floorplan.tcl``) passed on place-9c's
``3_place.odb``.

Tree stage without regions (cts-14)
===================================

Cts-14 ran the tree stage of commit efb236f, which removes the placement
regions once the clock gates are split, on place-9c (four threads). It passed
legalization, and the figures after the tree are:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - After the tree stage (placement parasitics, SS)
     - cts-12 (place-8b)
     - grt-12's tree (place-8b)
     - cts-14 (place-9c)
   * - setup WNS / TNS
     - -17.4 / -80.5 ps
     - -1.4 / -3.5 ps
     - -1.4 / -2.6 ps
   * - hold WNS
     - -12.6 ps
     - -12.7 ps
     - +4.6 ps
   * - setup skew (``report_clock_skew``)
     - not read
     - 216.2 ps
     - 205.2 ps
   * - largest legalization move after hold repair
     - not read
     - 14.9 um
     - 20.1 um

Hold repair found 5,227 failing endpoints. Without the regions the same
placement passes the legalization that stopped cts-13, so that failure came
with the regions; which cells crowded the band was not traced. Not run:
global route and later stages on place-9c.
