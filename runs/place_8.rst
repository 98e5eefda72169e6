==========================================================
Place-8: the departure output register at the east edge
==========================================================

Place-8 takes main's floorplan (RTL of commit 4c99243, flow of commit cfdee50)
through placement with the departure output register held in a band at the
east edge, in two versions. Place-8a puts the whole logic in front of the
output gate's enable into the band (commit 04bea0e), and place-8b only the
gates between ``hdr_out_ready`` and the enable (commit 0dc5b26). The tree
stage, unchanged from main, was run on both: cts-11 on place-8a and cts-12 on
place-8b. Every stage ran at four threads. The references are place-7 (main's
placement) and cts-10b.

Placed timing was read with OpenSTA at SS with the functional constraints,
placement parasitics and ideal clocks. The tree figures come from the stage's
log and from an OpenSTA session on ``4_cts.odb`` at SS with the clock wires
on M5, and the port-register and hold-buffer figures from
``scripts/layout_figures.tcl`` without SPEF.

Cause
=====

In cts-10b the worst setup path was the enable of the departure output gate's
copies at the east edge::

   hdr_out_ready (in)                                   849.2
   departure/wire57020/A          ( 92.0,  19.7)        949.2
   departure/_07041_/Y   NOR2     ( 78.9,  19.7)        988.8
   departure/_07059_/Y   NOR2     ( 80.7,  22.1)       1002.9   out_load
   ... 7 buffers east along y = 22 to 44 um
   wire58956/Y                    (210.8,  96.1)       1195.8
   departure/out_gate/icg_split6/ENA (211.1, 106.1)    1197.1   slack -122.7

The enable decode sat with the departure control (``entry_valid``,
``out_beat``, the beat entries' ``late`` and ``owner`` flops) at x = 77 to
88 um, beside the original gate, and 107 of the 546 output flops lay west of
x = 180 um. So the enable went 140 um west from its pin and came back to the
copies that clock the flops beside the pins.

Fix
===

``flow/scripts/regions.tcl`` finds the flops behind the ``hdr_out`` ports by
tracing each port back through its inverter, takes their clock gate from the
flops' clock net, and puts them with the inverters, the gate and the gates
between ``hdr_out_ready`` and the enable (two NOR2s) into a group of their
own. Its region spans the pins (y = 10.8 to 115.6 um) and is 4.3 um wide,
twice the 223 um² of cells over the pins' span, as for the pass-through
bands. The placer counted 59% of it filled (264.1 of 446.9 um²). Pair 7's
column and strip now end at x = 214.3 um instead of the core edge. In place-7,
cells took 82 um² of the 948 um² of that column east of x = 200 um.

All 546 flops then lay between x = 214.4 and 217.0 um, and the tree stage
split the gate into eight clusters of 68 flops along the band::

   [INFO FLW-0840] Region departure_output: 1095 cells behind 1 clock gates, x 214.33 to 218.59 um, y 10.66 to 115.51 um.
   [INFO FLW-0837] Clock gate departure/out_gate/icg: 544 registers in 8 clusters of 68, 68, 68, 68, 68, 68, 68, 68.

Results
=======

.. list-table:: Placed (ideal clocks)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - place-7
     - place-8a
     - place-8b
   * - WNS, TNS (ps)
     - -49.95, -347.9
     - -137.7, -6,326
     - -204.5, -8,857
   * - failing endpoints
     - 24
     - 192
     - 101
   * - output gate's enable (ps)
     - +134.3
     - +224.9
     - +246.4
   * - output register to ``hdr_out`` pins (ps)
     - -25.5
     - +138.9
     - +145.7
   * - into the output register (ps)
     - -5.8
     - -37.8
     - +38.7
   * - departure request loop, to ``entry_reserved`` (ps)
     - +270.0
     - -137.7
     - -204.5
   * - key register (ps)
     - -50.0
     - -116.4
     - -116.8
   * - ``entry_valid`` flops at x (um)
     - 79 to 83
     - 189 to 210
     - 135 to 140

.. list-table:: After the tree's repair (SS, estimated parasitics)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - cts-10b
     - cts-11
     - cts-12
   * - WNS, TNS (ps)
     - -122.7, -1,204
     - -20.1, -193.6
     - -17.4, -80.5
   * - failing endpoints
     - 39
     - 63
     - 23
   * - worst enable at an output gate copy (ps)
     - -122.7 (10 copies failing)
     - +3.4
     - +0.7
   * - output register to ``hdr_out`` pins (ps)
     - +4.6
     - +118.7
     - +85.9
   * - into the output register (ps)
     - +0.4
     - -4.4
     - +2.6
   * - setup before the tree's repair (ps)
     - -396.0
     - -170.6
     - -287.3
   * - hold after the tree's repair (ps)
     - -7.5
     - -21.0
     - -12.6
   * - hold buffers (holdN cells)
     - 4,276 (3.17%)
     - 5,879 (4.26%)
     - 6,277 (4.55%)
   * - port registers at SS, FF (ps apart)
     - 49.5, 36.1
     - 30.0, 31.5
     - 36.4, 47.8

In cts-12 the worst remaining paths are the key register (-17.4 ps) and the
slices' picks, clock gates and write pins (-3.6 ps and better). The port
registers lie within 20.8 ps (SS) and 33.3 ps (FF) of their mean, inside the
specification's 44.4 ps. We keep place-8b's version: it is the better one
after the tree, and its paths into the output register pass.

What failed
===========

Placed, both versions are worse than place-7, because the departure control
followed the band east. The departure request loop runs from the queue at the
south-west corner through the request decode, which also reads
``entry_valid``, to the issue logic and back to ``entry_reserved`` and the
queue pointers. In place-7 the control sat at x = 80 um and that loop had
270 ps to spare. Global placement
also moved the issue logic's part of the loop from (26, 42) to (30, 129),
near the extraction pins. The tree stage's setup repair recovered the loop in
both runs (+0.07 and +0.14 ps after the first repair), which it could not do
for the enable's wire in cts-10b. So the gain shows only after the tree, and
it rests on that repair.

The enable keeps little margin (+0.7 ps at the copy at y = 96 um), since
``hdr_out_ready`` is at the south end of the east pin group (y = 17.2 um)
and the copies reach up to y = 109 um. Moving that pin to the middle of the
group would halve the distance, but that is a change to the pin plan and was
not tried.

The tree stage placed 6,277 hold buffers (``layout_figures.tcl`` counts the
``holdN`` cells, against 2,718 in the repair's own RSZ-0032 line) and left
-12.6 ps of hold at macro write-data pins. Cts-10b had 4,276 and -7.5 ps.
The cause was not traced.

Not checked
===========

No global or detailed route was run, so routed timing and congestion along
the band are not known. ``signoff run --early`` and the equivalence check
were not run on these databases. The floorplan check
(``scripts/check_floorplan.tcl``) passed on place-8b's ``3_place.odb``.
