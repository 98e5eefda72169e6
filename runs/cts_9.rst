=============================================
Cts-9: port registers aligned after the tree
=============================================

Route-4 failed sign-off's clock check on two counts. The port registers' clock
arrivals lay up to 153.5 ps from their mean at SS (the limit is 44.4 ps, 5% of
the period), and 275 clock pins had more than 60 ps of slew at TT, up to
229.6 ps. Cts-9 runs the clock tree stage twice on the current main run's
placement (RTL of commit 4c99243, four threads): once with the flow of commit
110e987 as the reference, and once with the new hook
``flow/scripts/port_skew.tcl`` (flow of commit 1b3f9a5). Every figure below is
an estimate on placement parasitics with the clock wires on M5, as the flow
sees them after the tree, because sign-off does not run this check on a
placed database.

Cause
=====

On the reference tree we grouped the 4,324 port registers by the clock gate
above them. The late ones were the slices' byte-pick registers, which
synthesis put behind one ICGx1 per slice (72 registers each). Their groups
ranged from 406 to 491 ps at SS. CTS placed the first buffer of each gated
tree at the centre of that tree, up to 40 um from its gate, and in
``bank_slice[12]`` the ICGx1 drove that wire with 127 ps of slew and took
78 ps, against about 35 ps where the buffer sits beside its gate. The early
ones were the arrival beat buffers: each of the two beat gates clocks 552
registers spread over the whole core, is fed from a tap at 155 ps, and its
registers came 336 to 411 ps. The free-running port registers spread from 402
to 454 ps.

The slew came from leaf nets. The profile tables' leaf buffers were legalized
beside the metadata pair, 50 to 90 um from their registers (60 to 93 ps at TT),
some leaves of the update's gated tree reached registers 100 to 140 um away
(150 ps), and one branch net of the register tree fed a single register 89 um
off (206 ps).

Fix
===

``port_skew.tcl`` runs at the start of ``post_cts.tcl``, before the constraints
are read again and before the SRAM clocks are hung on the tree. It first
repairs the tree's layout. It places each gate's first buffer beside the gate,
moves each leaf buffer to the median of its registers, and gives every group of
registers more than 30 um from their buffer a copy of that buffer, fed from the
same net. It then brings each group of port registers within 20 ps of the mean
arrival of all registers at SS (397.0 ps), in up to four rounds. A late gate is
moved to an earlier tap of the register tree within 80 um, and an early gate,
gated leaf or free-running register gets a BUFx12 in front of it (23 to 34 ps
at SS). A late free-running register is moved to a tap within 40 um. New
buffers join the placement group of the cells they serve, since the detailed
placer otherwise moved them out of the slice regions, up to 25 um from their
gates. That happened in a first run of the hook and left four slices 33 to
49 ps late.

::

   [INFO FLW-0832] Moved 30 gated root buffers beside their clock gates.
   [INFO FLW-0833] Moved 239 leaf buffers onto their registers.
   [INFO FLW-0834] Added 119 tree buffers beside registers that were over 30.0 um from theirs.
   [INFO FLW-0835] 4324 port registers, target 397.0 ps at SS from the mean of 10666 registers.
   [INFO FLW-0836] Port registers aligned in 4 rounds: 31 gate moves, 37 register moves, 60 padding buffers.

Results
=======

SS and FF figures and the hold buffer area are from
``scripts/layout_figures.tcl`` on each run's ``4_cts.odb`` without SPEF, the TT
figures from a session of ours with the typical libraries on the same
databases, and setup and hold from the tree stage's own report.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Reference (flow of 110e987)
     - Cts-9 (flow of 1b3f9a5)
   * - port registers, SS
     - 335.8 to 505.3 ps, 169.4 ps apart
     - 377.4 to 423.9 ps, 46.5 ps apart
   * - worst distance from their mean, SS
     - 106.0 ps (829 over 44.4 ps)
     - 26.7 ps
   * - worst distance from their mean, TT
     - 72.6 ps (237 over)
     - 28.1 ps
   * - worst distance from their mean, FF
     - 57.2 ps (30 over)
     - 30.9 ps
   * - clock-pin slew, TT
     - 206.0 ps, 267 pins over 60 ps
     - 52.4 ps (``bank_slice[14]`` macro ``rclk``), none over
   * - setup after the tree's repair, SS
     - -38.2 ps, TNS -355 ps
     - -58.4 ps, TNS -335 ps
   * - hold after the tree's repair
     - -46.7 ps
     - -31.3 ps
   * - hold buffers
     - 6.79% of cell area (9,369)
     - 7.25% of cell area (10,108)
   * - design area
     - 16,984 um2
     - 17,090 um2

``check_placement`` passed and no cell is unplaced in cts-9's database. The
SRAM clocks still hang on the register tree (``FLW-0826``, 18 macros).

Setup cost
==========

Both runs have their worst setup path at ``update/_812_/ENA``, the enable of
the gate over the update registers. These 155 registers lie all over the core
(x = 4 to 164 um, y = 26 to 138 um), so the gate sits on a tap near the root,
and the alignment moved it 23 ps earlier still (201.6 to 178.2 ps at SS),
which its enable path pays for. The gates of ``bank_slice[7]`` and
``meta_slice[0]`` follow at -42.3 and -21.6 ps. Limiting each gate's move to
its enable slack, as is done for the SRAM clocks, would give back up to 23 ps
on that path and leave the update registers up to that much later. A gate for
each slice's share of the update registers, which is an RTL change, would let
each gate sit on a later tap. Neither was tried.

Not checked
===========

No global or detailed route was run on cts-9, so the routed port skew and
slew, which sign-off judges, are not known. The limit is met here with 18 ps
to spare at SS and 13 ps at FF on placement parasitics. Route-4's routed
figure (153.5 ps) came from another placement, so it does not tell how far
routing will move these estimates. The hook adds about five minutes to the
tree stage.
