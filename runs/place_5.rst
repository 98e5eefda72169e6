===================================================================
Placement after the lane-merge flattening, with and without padding
===================================================================

Run place-5 is the flow of commit 823b7fd from synthesis: the lane merge
flattened into the slices (60,866 cells, 12,561 um2 in synthesis), the
placement regions of place-4 and no cell padding. Run route-1 started from the
same floorplan database and differed only in cell padding, two sites at either
side of every cell in global placement and one in legalization. Its first
legalization failed the placement check:

::

   [WARNING DPL-0011] Padding check failed (21).
   [ERROR DPL-0033] detailed placement checks failed.

The 21 cells had been moved by the improvement pass after legalization
(``improve_placement``), which does not honour the padding, so route-1 was
legalized again without that pass. Place-5 was stopped once placed.

Placed timing at SS with ideal clocks and placement parasitics, after the
resizer's electrical repair and before any setup repair (OpenSTA on
``3_place.odb`` with ``3_place.sdc``), worst slack from each group of
start points:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - From
     - place-5 (ps)
     - route-1 (ps)
     - route-2 (ps)
   * - ``update/write_now`` (write flag)
     - -350.5
     - -180.2
     - -102.6
   * - ``update/update_slices``
     - -172.3
     - -101.9
     - +240.0 (now only to ``issue``)
   * - ``update/update_data`` (lane data)
     - -202.0
     - +55.6
     - +62.0
   * - ``key_xbar`` registers
     - -326.8
     - +25.8
     - +15.0
   * - ``departure`` registers
     - -435.4
     - -63.3
     - -24.8
   * - ``issue`` registers
     - -163.5
     - +23.8
     - +19.2
   * - ``upd_*`` ports
     - -251.8
     - +18.9
     - -69.4 (to the byte picks)
   * - ``hdr_in_*`` ports
     - -70.8
     - +10.2
     - +10.4
   * - pass-through to ``pt_out_*``
     - -158.1
     - +151.1
     - +310.1
   * - worst slack, ``clk``
     - -471.9 (departure)
     - -278.0 (bank 11 write data)
     - -147.7 (scan path, see below); -102.6 functional
   * - half-perimeter wire length
     - 1,329,584 um
     - 1,026,451 um
     - 992,317 um
   * - design area
     - 16,265 um2 (56%)
     - 15,684 um2 (54%)
     - 15,843 um2 (54%)

Global placement with padding spread the logic more evenly and ended with 23%
less wire, and every group except the update's write paths and the departure
read requests now passes or is close. The resizer put chains of up to 20
buffers on the departure's beat select and on the key crossbar's side select
in place-5, and none so long in route-1.

What is left in route-1 is the write cycle of the update: the write flag and
the slot match leave central registers in ``phv_update``, cross the bank row
(up to 110 um), and then pass the lane match, the byte priority and the write
multiplexer before the macro's write pins::

   update/write_now  -> NOR2 (slice write) -> 200 um of buffered wire
     -> INV (fanout 12) -> OR5 -> OAI22 -> AO21 -> wdata_in[49]   -451.9 ps

(the worst path of place-5's global placement). That is an RTL problem and no
repair can take 180 to 280 ps out of it, so the RTL was changed (run route-2):
each slice matches the update's slots in the request cycle and registers its
byte picks beside its macro.

Route-2 is the flow of commit 0281a0e: that RTL change, the padding of
route-1 with the improvement pass left out, and the pass-through flops held in
bands along the north and south edges. Its synthesis has 12,583 um2 (22 um2
more than before). Placed, the write flag is at -102.6 ps to the write mask of
bank 11 and the total is -4,378 ps, against -62,317 ps for route-1, so the
remaining misses are of the size that the setup repair after the clock tree
takes out. The slot match in the request cycle, now in each slice, is at
-69.4 ps from the ``upd_*`` ports.

The scan paths into the reset synchronizers
(``reg_reset_sync/first_stage/SI``, -118.3 ps in route-1, and
``core_reset_sync/second_stage/SI``, -147.7 ps in route-2) cross from ``clk`` to
``reg_clk`` and is timed here at an expanded common period. It is a
functional-mode view of a shift path and is left to the sign-off run, which
holds ``scan_en`` low in that mode.
