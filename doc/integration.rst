=============================
Bracket-PHV integration notes
=============================

Bracket-PHV (``phv_file``) is one flat hard block of 220.752 x 139.86 um with
18 register-file macros inside. Headers arrive from the distributor on its west
edge and leave toward the deparser on its east edge, the match unit is on its
north edge, and the memory crossbar's request bus passes through it from north
to south. Ports and their cycle behaviour are given in *Bracket-PHV ports and
registers*, and the design itself in *Bracket-PHV specification*.

Revisions
=========

Both revisions have the same RTL, pins, macros, clock tree and power grid. B0
is a timing ECO on A0's routed database for the stepping's larger hold margin
and tighter transition limit.

.. list-table::
   :header-rows: 1
   :widths: 10 12 22 16 40

   * - Revision
     - Flow variant
     - Constraints
     - Hold uncertainty, max transition
     - State
   * - A0
     - ``base``
     - ``phv_file_func.sdc``, ``phv_file_shift.sdc``
     - 5 ps, 100 ps
     - Views from run full-2r's routed layout. Not signed off (see Known
       weaknesses).
   * - B0
     - ``b0``
     - ``phv_file_b0_func.sdc``, ``phv_file_b0_shift.sdc``
     - 10 ps, 80 ps
     - No views written yet.

Hand-off views
==============

``make handoff`` writes A0's views into ``build/flow/handoff/A0`` from the
base flow's results, and ``make handoff VARIANT=b0`` writes B0's into
``build/flow/handoff/B0`` from the variant's. They are built, not kept in the
repository. ``make handoff-check`` (with the same ``VARIANT``) reads them back.
Every file is named for the cell, ``phv_file``, so only the folder tells the
revisions apart.

.. list-table:: Views of A0 from run full-2r, and what the read-back found
   :header-rows: 1
   :widths: 22 30 48

   * - File
     - Contents
     - Read back
   * - ``phv_file.gds``
     - the routed layout with fill
     - One top cell ``phv_file`` in KLayout, with 2,474 signal pin labels,
       one for each RTL port bit, and labels ``VDD`` and ``VSS``.
   * - ``phv_file.lef``
     - abstract: pins, M9 supply pins, every layer from M1 to M9 obstructed
       over the whole block
     - Read after the technology LEF in OpenROAD. 2,474 signal pins with the
       RTL's names and directions, ``VDD`` and ``VSS``, none off the edges.
   * - ``phv_file.v``
     - netlist without fill, tap and decap cells, scan included
     - Links in OpenROAD with 2,474 ports.
   * - ``phv_file_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model at SS, TT and FF, each written in a session with that
       corner alone
     - Each reads in OpenROAD, with 2,474 pins of the RTL's names and
       directions besides ``VDD`` and ``VSS``. At 11.52 fF every output's
       clock-to-output is longer at SS than at TT, and longer at TT than at
       FF (longest 659.5, 477.6 and 375.6 ps).
   * - ``phv_file.spef``
     - parasitics of the routed layout
     - Not read back. Its values equal those of sign-off's own extraction
       in full-2r, and only the hierarchy divider differs.
   * - ``phv_file_func.sdc``, ``phv_file_shift.sdc``
     - constraints of both modes, as the block was closed
     - Each reads on the netlist in a fresh OpenROAD session without a
       warning, with clocks ``clk`` and ``reg_clk``, and sources no file.

The RTL's port bits are counted by Yosys from the top module of
``rtl/phv_file.v`` (1,217 input and 1,257 output bits). The check fails when a
view's pins differ from them in name or direction, when a view does not load,
and when the timing models are out of corner order. It was seen to fail on a
copy of A0's folder with ``scan_out[15]`` renamed in the LEF and in the GDS's
label, the SS model copied over the FF one, the committed functional SDC in
place of the hand-off one (it sources a file of this machine), and
``hdr_out_ready`` misspelt in the shift SDC (one warning while read). Each of
these was reported, and every step exited nonzero.

The kit's extraction rules hold one corner, and sign-off extracts the layout
once and times SS, TT and FF with that one result. So one SPEF serves every
corner.

The timing models come from the functional constraints without the input
driving cells and the derates, with source latency set to 0. A driving cell on
``clk`` would be counted into every arc of the model, and the top applies its
own derates. The TT model uses the kit's typical Liberty. The macros have only
a typical Liberty view, which every corner uses, so what rests on the macros'
timing is an estimate at SS and FF. The models list ``VDD`` and ``VSS`` as
plain inputs without arcs, not as supply pins.

The committed constraints count the port budgets from a register that the
sign-off installation's ``at_mean_arrival`` finds at the registers' mean clock
arrival. The hand-off SDC names that register instead (picked with SS, TT and
FF loaded), and its clocks are propagated, so it stands alone. Names are the
flat ones of the netlist.

.. list-table:: Reference registers of A0 (full-2r)
   :header-rows: 1
   :widths: 12 12 76

   * - Mode
     - Clock
     - Clock pin
   * - func
     - ``clk``
     - ``arrival/beat_entry[0].data[313]$_DFF_P_/CLK``
   * - func
     - ``reg_clk``
     - ``reg_port/read_word[7]$_SDFFE_PN0P_/CLK``
   * - shift
     - ``clk``
     - ``key_xbar/select_context[2]$_DFF_P_/CLK``
   * - shift
     - ``reg_clk``
     - ``reg_port/read_word[6]$_SDFFE_PN0P_/CLK``

Pins
====

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. Positions are the pin centres along the edge, from the block's
lower left corner, as placed in A0's database (full-2r).

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 10 38

   * - Ports
     - Edge
     - Layer
     - Pins
     - Position (um)
   * - ``hdr_in_*``
     - west
     - M4
     - 547
     - y 10.668 to 115.500
   * - ``hdr_out_*``
     - east
     - M4
     - 547
     - y 10.668 to 115.500, level with ``hdr_in_*``
   * - ``pt_in_*``
     - north
     - M5
     - 385
     - x 30.924 to 86.220
   * - ``pkt_*``, ``ext_*``
     - north
     - M5
     - 20
     - x 87.324 to 90.060
   * - ``key_*``
     - north
     - M5
     - 267
     - x 91.164 to 129.468
   * - ``upd_*``
     - north
     - M5
     - 210
     - x 130.572 to 160.668
   * - ``pt_out_*``
     - south
     - M5
     - 385
     - x 30.924 to 86.220, below ``pt_in_*``
   * - ``clk``, ``rst_n``, ``reg_*`` (``reg_clk`` and ``reg_rst_n`` too)
     - south
     - M5
     - 79
     - x 110.412 to 122.892
   * - ``scan_*``, ``test_mode``
     - south
     - M5
     - 34
     - x 123.996 to 128.748

The supply pins are 20 ``VDD`` and 20 ``VSS`` straps on M9, 1.6 um wide and
vertical, from y 2.151 to 137.709 um. ``VDD`` straps start at x 8.16 um and
``VSS`` straps at x 6.16 um, each every 10.8 um. The abstract obstructs M1 to
M9 over the whole block, so no top-level wire can cross it.

Boundary timing
===============

The block was closed with the budgets below at SS. Each is the part of the
period taken outside the block, counted from the mean clock arrival at the
block's registers, and given as ``-max``, with ``-min`` 0 on every port. Every
input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF.
The chip must keep the outside part of each path within its budget.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Ports
     - Clock
     - Budget outside the block
   * - ``hdr_in_*`` (``hdr_in_ready`` out)
     - ``clk``
     - 485 ps
   * - ``hdr_out_*`` (``hdr_out_ready`` in)
     - ``clk``
     - 445 ps
   * - ``pkt_*``, ``ext_*``, ``key_*``, ``upd_*``
     - ``clk``
     - 355 ps
   * - ``pt_in_*``, ``pt_out_*``
     - ``clk``
     - 400 ps
   * - ``scan_in``, ``scan_out`` (func)
     - ``clk``
     - 444.4 ps
   * - ``reg_*``
     - ``reg_clk``
     - 2 ns of the 5 ns period
   * - data and scan ports (shift)
     - both
     - 4 ns of the 10 ns period

The clock insertion delay that the top must balance against is in the
timing models, as ``min_clock_tree_path`` and ``max_clock_tree_path`` on
``clk`` and ``reg_clk``.

.. list-table:: Clock insertion of a rising edge in A0's models (full-2r)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 240.9 to 383.5 ps
     - 184.0 to 298.7 ps
     - 151.1 to 250.5 ps
   * - ``reg_clk``
     - 122.6 to 152.9 ps
     - 91.7 to 111.5 ps
     - 74.2 to 87.9 ps

Clocks and resets
=================

``clk`` is the core clock at 1.125 GHz (888.8 ps), timed with 27 ps setup and
5 ps hold uncertainty (10 ps in B0). ``reg_clk`` clocks the register port at
200 MHz, asynchronous to ``clk`` and in the functional mode at most a third
of its frequency. Only the two-flop synchronizers of the register-port
handshake cross between them, and no phase relation is assumed. Neither clock
is divided inside the block, and no generated clock is needed at its boundary.
In the shift mode both clocks run at 100 MHz.

``rst_n`` resets the core domain and ``reg_rst_n`` the register-port domain.
Both are active low and pass through a two-flop synchronizer, so they may be
asserted and released at any time. Each must be held low for at least 4
cycles of its own clock. Either can be applied alone, and they need no
sequence between them.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - While asserted
     - After release
   * - ``rst_n``
     - From the third ``clk`` edge after ``rst_n`` falls, every core-side
       ready and valid is low
       and every transfer in flight is dropped. A register access that
       meets the reset is acknowledged after it ends. The pass-through and
       the profiles are untouched.
     - Readies are high at the latest 4 ``clk`` cycles after ``rst_n``
       rises. The arrival side ignores beats up to the next
       ``hdr_in_sop``.
   * - ``reg_rst_n``
     - From the third ``reg_clk`` edge after ``reg_rst_n`` falls,
       ``reg_ack`` is low and the handshake
       in progress is abandoned. The core side applies a profile write whole
       or not at all. The core ports keep working.
     - A request raised in the first cycle after release is served once the
       core side is idle.

The match unit must share ``rst_n``, because the file drops every context on a
core reset. The distributor and the deparser need not. The deparser must drop
a partial header when it sees ``hdr_out_sop``. The profiles have no reset, so
firmware must load every table it uses after power-up.

Match unit
==========

The match unit must never send an update for a context in the cycle right
after an extraction of that context was accepted. A unit that breaks this rule
still gets exact results, but one key then takes six cycles instead of five,
and the extraction and update ports lose one or two cycles. The rule must be
agreed with the match unit's owners, since its own requirements may not state
it. Keys and ``pkt_valid`` have no ready and must be taken in the cycle they
are offered.

Pass-through
============

The memory crossbar's 384-bit request bus enters on the north edge and leaves
on the south edge exactly two ``clk`` cycles later, in every cycle and also
during and after a core reset. ``pt_out_valid`` in cycle ``c+2`` equals
``pt_in_valid`` in cycle ``c``, and ``pt_out_data`` then carries
``pt_in_data`` of cycle ``c`` when that word was valid and holds the last
valid word otherwise. The stages have no reset, so after power-up
``pt_out_valid`` is unknown for two cycles and ``pt_out_data`` until the first
valid word has passed.

Test
====

Scan is full, in 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), with
``scan_en`` and ``test_mode``. In shift both are high and both clocks run at
100 MHz. In the functional mode both must be held low. Chains cross between
``clk`` and ``reg_clk`` through lockup latches. In full-2r the chains hold 671
to 672 flops each.

Power
=====

The block assumes 4 mW in each of its 18 macros (72 mW), and at the
testbench's workload activity it draws 121.9 mW in all at TT (full-2r).

Static IR drop adds across the levels. The specification allows 3% per rail
(21 mV of 0.7 V) from the chip's supply to any cell, and sign-off measured the
block's own share from its M9 pins, fed along every strap.

.. list-table:: Static IR drop (full-2r)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block, from its M9 pins
     - Share of the 3% limit
     - Left for the chip grid
   * - ``VDD``
     - 16.0 mV (2.29%)
     - 76%
     - 5.0 mV (0.71%)
   * - ``VSS``
     - 15.6 mV (2.23%)
     - 74%
     - 5.4 mV (0.77%)

The chip grid must therefore drop no more than the last column up to the
block's pins, and it must connect to all 20 straps of each rail, since the
block's figure assumes every strap fed.

Known weaknesses
================

A0's views come from a layout that is not signed off. These open items of
full-2r are in them. The best layout since then is run eco-9's (the
project's README gives its figures: setup -41.9 ps at SS, hold met, 618
slew pins, one router violation); ``make handoff`` on the current commit
writes its views, which have not been written or read back yet.

- Setup misses by 82.3 ps at SS (480 of 24,287 endpoints, TNS 5.43 ns), worst
  from the key window's select register to the key register. Paths between
  the block's own registers are not in the timing models, so the top's timing
  does not show them.
- Hold is met at every corner, at FF by only 0.13 ps.
- 3,454 pins are over the 100 ps transition limit at SS, the worst on the
  ``key_data`` outputs (164.7 ps on ``key_data[175]``), and the timing models
  carry those transitions to the match unit's inputs.
- Two port registers are clocked further from the mean arrival than the
  specification's 44.4 ps (57.9 ps at SS, 46.2 ps at TT, worst
  ``departure/out_valid``).
- The detailed route left 15 violations, among them one short of ``VSS`` to a
  signal net on M3, which LVS also reports. The GDS holds that short.
- The flow's ECO stage, which repairs setup and transition on the routed
  layout, is off in A0, because its new route undid the repair (runs eco-4
  and eco-6).
- The macros' timing rests on a typical-only Liberty view, so macro-related
  timing at SS and FF is an estimate, in the models as elsewhere.
- The block uses 76% (``VDD``) and 74% (``VSS``) of the IR limit, so the chip
  grid has only 0.71% and 0.77% left up to the block's pins.
- The five-cycle key latency holds only while the match unit keeps its rule
  (section Match unit). With extractions offered at exactly two cycles in
  three, the testbench measures 12.00 cycles per packet, the required rate
  with no margin. The testbench's workload measures 10.31.

Not checked by the read-back: the SPEF, the timing models' values against the
routed block (sign-off does not judge them either), and the GDS's layers
beyond its pin labels.
