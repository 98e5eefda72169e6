=============================
Bracket-PHV integration notes
=============================

Bracket-PHV (``phv_file``) is one flat hard block with 18 macros inside. These
notes list what it needs from the chip around it. Ports, registers and their
timing are given in *Bracket-PHV ports and registers*, and the design itself in
*Bracket-PHV specification*.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Functional mode
     - Notes
   * - ``clk``
     - 1.125 GHz (888.8 ps)
     - Core clock of the processor. The block is timed with 27 ps setup and
       5 ps hold uncertainty (10 ps hold for the B0 revision).
   * - ``reg_clk``
     - 200 MHz
     - Asynchronous to ``clk``. No phase or frequency relation is assumed.
       Only two level synchronizers cross between the domains.

Both clocks run at 100 MHz in the shift mode. Neither is divided inside the
block, and the block needs no generated clock at its boundary.

Resets
======

``rst_n`` and ``reg_rst_n`` are active low and are synchronized inside, so
they may be asserted and released at any time. Each must be held low for at
least 4 cycles of its own clock. They need no sequence between them, and
either may be applied alone.

The match unit must share ``rst_n``, because the file drops every context on a
core reset. The distributor and the deparser need not. After a core reset
the file ignores header beats up to the next ``hdr_in_sop``, and the deparser
must drop a partial header when it sees ``hdr_out_sop``. Readies come up at
the latest 4 ``clk`` cycles after ``rst_n`` rises. The profiles are kept
through both resets, so firmware need not reload them after a core reset, but
it must load every table it uses after power-up.

Match unit
==========

The match unit must never send an update for a context in the cycle right
after an extraction of that context was accepted. This is an obligation on the
match unit that its own requirements may not state yet, so it must be agreed
with its owners. A program that sends each update with the next lookup's
extraction keeps it. A unit that runs independent tables on one context can
break it, for example by sending the update of table 1 one cycle after the
extraction of table 2. A unit that breaks the rule still gets exact results,
but its extraction and update ports lose one or two cycles, and one key takes
six cycles instead of five. Keys and
``pkt_valid`` have no ready and must be taken in the cycle they are offered.

Pass-through
============

The 384-bit request bus of the memory crossbar enters on the north edge and
leaves on the south edge exactly two ``clk`` cycles later, also during and
after a core reset. The two stages are placed and owned by the block, and the
entry and exit pins are at the same x, west of the key pins.

Test
====

Full scan in 16 chains, with ``scan_in[15:0]``, ``scan_out[15:0]``,
``scan_en`` and ``test_mode``. The modes are ``func`` and ``shift``. In
shift, both clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are high, and
the test ports have 4 ns input and output budgets. In the functional mode
``scan_en`` and ``test_mode`` must be held low. The chains are stitched by location after
placement, with lockup latches where a chain crosses between ``clk`` and
``reg_clk``.

Power
=====

The supply pins (``VDD``, ``VSS``) are the M9 straps of the block's M8 and M9
mesh. The top grid connects to them on M9. The block's mesh fills M8 and M9
over its area, so top-level signals must not cross the block on those layers.
Signals inside use M1 to M7.

The block uses the whole 3% static drop per rail (21 mV at 0.7 V), measured
from its M9 pins, with 4 mW in each of its 18 macros. Any drop in the chip
grid before those pins is extra and must be budgeted at the top, since the
drops of the two levels add.

Boundary timing
===============

The block is timed with the port budgets below, a ``BUFx4_ASAP7_75t_R``
driver on every input and 4 fF on every output. The chip must keep the outside
part of every path within its budget.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Edge
     - Budget outside the block
   * - ``hdr_in_*``
     - west
     - 485 ps
   * - ``hdr_out_*``
     - east
     - 445 ps
   * - ``ext_*``, ``key_*``, ``upd_*``, ``pkt_*``
     - north
     - 355 ps
   * - ``pt_in_*``, ``pt_out_*``
     - north, south
     - 400 ps
   * - ``reg_*``
     - south
     - 2 ns of the 5 ns ``reg_clk`` period
   * - test ports
     - south
     - 4 ns in shift

Hand-off views
==============

The Makefile builds the views below for each revision (the base revision for
A0 and the timing ECO for B0). They are built, not kept in the repository
(``make handoff`` writes them into ``build/flow/handoff``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - the routed block
   * - LEF
     - abstract with signal pins, obstructions and the M9 supply pins
   * - Liberty
     - timing model of the block, one file for each of the slow and fast
       corners
   * - Netlist
     - Verilog netlist of the routed block, with scan
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

Each Liberty view comes from the functional constraints without the port
driving cells and the derates, so that the top adds its own drivers and its
own 5% derates once. A driving cell on ``clk`` would otherwise be counted into
every arc of the model.

The macro timing comes from a single typical model, so any figure that rests
on it, in the Liberty view as elsewhere, is an estimate at the slow and fast
corners.
