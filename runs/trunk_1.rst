===================================================
Trunk-1: a clock trunk across the bank row (dropped)
===================================================

The tree builder's H-tree puts its branch points at the middle of the sinks,
which lies inside the bank row, and legalizes each buffer to one edge of the
row or the other. In cts-10 the top of the tree therefore crosses the row
again and again::

   clk            port (110.4, 0)      -> clkbuf_0_clk (112.6, 96.5)          north
   clknet_0_clk   (113.2, 96.5)        -> clkbuf_1_0_0_clk, clkbuf_1_1_0_clk  both south (y 44)
   clknet_1_0_0   (85.3, 44.1)         -> clkbuf_2_1_0_clk (84.7, 96.5)       north again

Six clock nets and the port's net cross the row (one of them,
``clknet_2_0_0_clk_regs``, with nine of its eleven loads on the far side), and
these are the nets that the global router detoured in grt-8 and grt-10.

Trunk-1 tried a trunk of our own: before the tree, the sinks of ``clk`` north of
the row's middle (304 of 1,239 gate and register clock pins) were moved to a
pair of BUFx12 that crosses the row once, in the channel between banks 11 and
4 above the clock port (x = 110.4 um), so that the tree builder would build
the north tree from there and balance it against the south tree as it
balances a clock gate's tree. Same placement (place-7) and flow as cts-10 in
every other respect, four threads.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - After the tree stage (placement parasitics, SS)
     - cts-10
     - trunk-1
   * - delay buffers added by the tree builder
     - 33
     - 111
   * - mean clock arrival of the 10,666 registers
     - 378.0 ps
     - 534.5 ps
   * - setup skew (``report_clock_skew``)
     - 219.3 ps
     - 373.1 ps
   * - setup WNS / TNS after repair
     - -122.7 / -1,204.0 ps
     - -143.8 / -2,002.6 ps
   * - hold buffers
     - 4,276
     - 6,921

Its first global route (four threads, main's route settings, no repair)
ended with 32 gcells of overflow after 30 extra iterations (1,663,234 um) and
stopped (GRT-0116), against none after 18 for cts-10's tree in grt-11.

The tree builder balanced the two halves by adding delay buffers to every
branch that did not pass through the trunk, 156 ps more insertion in all, and
skew at the flops still rose. The trunk buffers sit in the channel above the
metadata pair, which is the most congested area of the first global route, so
the crossing was no better placed for the router either.

Finding
=======

A trunk of our own in front of the tree builder costs more than the
crossings it saves: the builder's balancing of the halves adds insertion
delay, skew and hold buffers. The script was not taken into the flow.
Grt-11 instead keeps cts-10's tree and routes the clock nets alone first.
