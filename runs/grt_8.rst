===================================================================
Grt-8: lane-match strips, the aligned tree, and a detoured trunk
===================================================================

Grt-8 takes main's flow of commit dbbf8ad (RTL of commit 4c99243) from the
floorplan through placement (place-7), the tree with the port-register
alignment of cts-9, and the first global route. Placement ran at eight threads,
the tree at eight. The run was stopped at the start of the repair at global
route, since the first route's parasitics left nothing to repair towards.

Placement (place-7)
===================

Place-7 is the placement of place-6e made again by main's make at eight
threads, and it gives the same figures (OpenSTA, placement parasitics, ideal
clocks, SS): -49.95 ps and TNS -347.9 ps, worst on the key register
(``key_xbar/key_data_reg[211]``), with every update path to the slices' picks
met. The floorplan check passes, with chains of 671 and 672 flops.

Tree
====

After the tree's repair, setup was -98.8 ps (TNS -606.9 ps) and hold
-21.1 ps. The alignment moved 33 gates and 24 registers and added 69 padding
buffers, and 42 gated root buffers and 371 leaf buffers were moved to their
gates and registers. On placement parasitics the port registers then lie
within the specification's 44.4 ps of their mean at both corners
(``scripts/layout_figures.tcl`` on ``4_cts.odb``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (estimated parasitics)
     - SS
     - FF
   * - port registers, min / mean / max
     - 357.6 / 376.3 / 402.8 ps
     - 204.2 / 221.3 / 256.1 ps
   * - worst distance from their mean
     - 26.5 ps
     - 34.8 ps
   * - mean of all registers (the SDC's reference)
     - 382.0 ps
     - 224.3 ps

The worst setup path is the departure's output gate, ``departure/out_gate/icg/ENA``
at -98.8 ps. That gate clocks the 544 output registers, whose mean must sit at
the registers' mean, so its own clock pin arrives at 148 ps, and its enable
comes from the ``hdr_out_ready`` port, whose 445 ps budget counts from the
mean. The gate's deep tree costs its enable about 230 ps. Hold repair after
the tree inserted 8,438 buffers (6.07% of the cell area), most of them on the
scan inputs of flops whose neighbours in the chain sit in another gated tree.
Grt-7's tree had stopped its hold repair after 109 buffers because of the
setup margin.

First global route
==================

The route needed 23 extra iterations and 60 min (grt-7: 24 and 38 min) and
ended with no overflow, but with 1,643,094 um of wire, 11% more than grt-7.
On its parasitics setup was -1,091.8 ps (TNS -731.8 ns) with 5,714 slew
violations, and the clock arrivals spread by 938 ps::

   1134.91 source latency reg_port/read_step$_DFF_P_/CLK ^
   -223.64 target latency profiles/profile_table[9].gate/icg/CLK ^
    938.27 setup skew

The register tree's trunk is the cause. Its first net,
``clknet_0_clk_regs``, joins the root buffer at (107.4, 43.5) um to two
buffers at (84.2, 44.3) and (67.1, 96.1) um, about 95 um of Steiner wire. The
route gave it 62.3 fF, about 330 um of M4 to M7, and 207 ps of wire delay at
620 ps of slew::

   clkbuf_0_clk_regs/Y  62.31 fF   22.49  29.89  262.31
                         619.96 207.21  469.52 ^ clkbuf_1_1_0_clk_regs/A
   clknet_2_2_0_clk_regs 120.19 fF  ...  329.03 97.44 712.68 ^ clkbuf_leaf_19_clk_regs/A

The root buffer sits just above the metadata pair, where this route kept its
last overflow: of the 35 gcells still over after 20 extra iterations, 29 lay
at x = 100 to 120 um and y = 0 to 60 um, beside and above the pair, and 6 over
the key crossbar. The router's rip-up and reroute took the clock nets around
them like any other net. Long data nets detoured the same way (``arrival/net52243``, 74 fF
behind a BUFx5, 362 ps).

The same first route from the same tree, run again with
``-critical_nets_percentage 10`` and placement parasitics loaded for the
router's net slacks (a trial outside the flow's scripts), gave the identical
result: 23 extra iterations, 1,643,094 um, and 59.99 fF of wire on
``clknet_0_clk_regs``. Giving timing-critical nets priority does not reach
the clock nets.

Findings
========

* The aligned tree meets the port-register limit on estimated parasitics,
  but a global route with this much congestion undoes any tree: the clock
  nets must be routed ahead of the signal nets, or kept out of the
  congested channel, before the repair at global route can work.
* The congestion under the row grew with the lane-match strips (place-6)
  and with the 8,438 hold buffers. Ordering each chain by clock tree after
  the tree would remove most of those buffers.
* A big clock gate whose enable comes from a port cannot meet its port
  budget once its registers are aligned to the mean. Splitting such gates by
  location gives each copy a shallow tree.

Not run: the repair at global route, detailed routing, the ECO stage and
sign-off.
