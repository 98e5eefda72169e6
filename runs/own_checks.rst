=======================================
Own checks and how each was seen to fail
=======================================

Three scripts of ours run after layout, beside the ``signoff`` command, from
``make signoff`` (targets ``scan-shift``, ``four-state`` and ``layout-figures``).
Each was first run on the clock-tree and global-route trial databases of the
earlier RTL (run grt-trial), and each was seen to fail on bad copies of its
input.

Scan shift
==========

``scripts/scan_shift.sh [netlist or database]`` traces the 16 chains back from
``scan_out[i]`` to ``scan_in[i]`` (``scripts/scan_chains.py``) and then shifts a
random pattern through all of them in Icarus (``tb/scan/scan_shift_tb.v``), with
both clocks at 100 MHz and ``scan_en`` and ``test_mode`` high. A chain must have
the length of an even split of all flops, change clock only through a lockup
latch clocked by the right clock, and end no segment on a synchronizer's first
stage. The first known bit at ``scan_out`` must come after exactly the traced
length, and every bit after it must equal the input pattern, inverted when the
length is odd (the SDFH cells have only QN). Flops, latches and clock gates use
the small models in ``tb/scan/scan_cells.v``, which cannot race the zero-delay
clock trees. The kit's own sequential models gave the same result, in 2 min
24 s instead of 71 s.

On the trial's placed netlist (74,872 cells, 9,512 flops) all 16 chains passed
in 63 s: 594 flops in the even chains and 595 in the odd ones, and chain 7
carries both lockup latches with the 80 ``reg_clk`` flops between them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad copy of that netlist
     - Result (exit 1)
   * - SI of ``key_xbar/key_data_reg[30]`` left open
     - ``has an open input``, ``595 of 9512 flops are on no traced chain``,
       ``chain  5: FAIL no data at scan_out in 795 cycles``
   * - SE of one departure flop moved to ``rst_n``
     - the trace passes, and the shift fails:
       ``chain 11: FAIL first data after 792 cycles, traced length 595``
   * - ``scan_lockup_0`` bypassed
     - ``... (clk) feeds \reg_port/held_write$_DFFE_PP_ (reg_clk) without a lockup latch``

The netlist of the trial's global-route database did not compile, because the
clock-tree script named each SRAM clock buffer like its output net. The
buffers are now named ``sram_clock_buffer_N``. With the names changed in a copy,
all 16 chains passed on that netlist (92,095 cells) in 71 s.

Not checked: the order of flops within a chain (a swap keeps a shift register
of the same length), shift timing, which is left to STA, and capture.

Four-state simulation
=====================

``scripts/four_state.sh`` simulates the RTL in Icarus
(``tb/four_state/four_state_tb.v``) from power-up with every register unknown.
Both resets are released after 10 cycles of their own clocks, then come 300 idle
cycles, a core reset alone, 200 idle cycles, a register-port reset alone and
200 more. The ten control outputs (``hdr_in_ready``, ``hdr_out_valid``,
``hdr_out_sop``, ``pkt_valid``, ``ext_ready``, ``key_valid``, ``upd_ready``,
``pt_out_valid``, ``reg_ack``, ``scan_out``) must be 0 or 1 at every sample.
The data outputs may stay unknown while their valids are low. The script first
checks that the output lists of the interface document and of ``phv_file``
agree. On the RTL of this commit: 787 samples, none unknown, 5 s.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad copy of the RTL
     - Result (exit 1)
   * - reset of ``out_sop`` removed in ``phv_departure``
     - ``hdr_out_sop is unknown at 13.320 ns (power-up reset)``, 787 unknown
   * - ``hdr_out_sop`` renamed in ``phv_file``
     - ``FOUR STATE FAIL output lists disagree``
   * - a syntax error in ``phv_issue``
     - ``FOUR STATE FAIL RTL does not compile``

Not checked: outputs during traffic, and unknown data while a valid is high.

Layout figures
==============

``scripts/layout_figures.tcl`` (OpenROAD, ``ODB``, ``SDC`` and ``SPEF`` from the
environment) reports the SLVT share of the standard cells (at most 25%), the area
of the hold buffers that timing repair inserted (named ``holdN``) over the
standard-cell area (under 10%), the utilization and outline, and the clock
insertion delay and skew at the port registers (flops reached from an input or
reaching an output through logic only) at SS and FF, beside the mean arrival
that the SDC budgets the ports from. Fill, decap, tap and end-cap cells and the
macros are not counted as standard cells. The specification gives no limit for
port-register skew, so those rows are reported only. Without a SPEF the script
estimates parasitics from placement and says so.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial database (estimated parasitics)
     - clock tree
     - global route
   * - SLVT
     - 0.69% (625 of 91,157)
     - 0.74% (685 of 92,077)
   * - Hold-buffer area
     - 9.01% (14,129 buffers)
     - 9.44% (14,909 buffers)
   * - Port registers, SS min / mean / max, skew (ps)
     - 335.5 / 373.8 / 410.6, 75.1
     - 308.8 / 341.3 / 394.2, 85.4

It failed (exit 1, ``LAYOUT FIGURES FAIL``) on a copy of the clock-tree database
with every other logic cell swapped to SLVT (``SLVT cells 50.34% ... FAIL``), on
a missing database, on an unreadable one without libraries, and on a database
without libraries or SDC (``port register clock figures not measured``). The
hold-buffer limit has not yet been seen to fail.

Metal spacing
=============

``scripts/metal_spacing.py LAYOUT.gds REPORT`` (``make metal-spacing``, run by
``make signoff`` among the own checks) reads the streamed layout with KLayout's
Python module and measures every gap under 18 nm on the drawn M1, M2 and M3
(datatype 0), between any two edges whatever their lengths and corner to
corner (Euclidean), over the whole top cell with every cell instance in it.
It stands in where sign-off's ``drc`` cannot: that check runs the flow's
KLayout deck on a draw of the die's windows, and the deck's M1 to M3 spacing
rules drop a gap whose marker touches an edge of 36 nm or less (S.1) and its
short-edge classes drop one that touches a longer edge (S.2 to S.5), so a
line end or a via pad under 18 nm from a long edge is reported by no rule.
The check does not judge the larger spacings (25, 27 and 31 nm) that the
short-edge classes ask for; the router's end-of-line rules of the technology
LEF are what keeps those.

``scripts/metal_spacing.py --self-test`` (``make metal-spacing-self-test``,
part of ``make ci``) runs the check on three small layouts, each with two long
wires 18 nm apart on every layer: with nothing else it passes, and with an
18 nm wide M3 line end 10 nm above a 200 nm M3 pad edge, or a 30 x 30 nm M2
pad 12 nm beside an M2 wire, it reports a marker on that layer alone::

   self-test clean: markers on no layer, expected none: pass
   self-test M3 line end: markers on ['M3'], expected ['M3']: pass
   self-test M2 pad: markers on ['M2'], expected ['M2']: pass
   METAL SPACING SELF-TEST PASS

On the layout that the committed flow of commit 7ac052f streams (run eco-10,
the same ECO route as eco-9's, streamed without the mending step) it failed
in 2 min 52 s, on the one place that the router reports there::

   M1: 0 gaps under 18 nm
   M2: 0 gaps under 18 nm
   M3: 2 gaps under 18 nm
     M3 gap 15.0 nm at (111.405 98.253) .. (111.420 98.307) um
     M3 gap 15.0 nm at (111.405 98.256) .. (111.420 98.304) um
   METAL SPACING FAIL

Both pairs are the same gap, from the right edge of a VSS pad of the M2-to-M5
via stack (M3 from x = 111.315 to 111.405 um, 34 nm tall, so its side edges
are short) to the signal wire on the M3 track at x = 111.429 um, as seen in
the streamed layout. A layer without shapes, an unreadable file or a missing one fails the check.
On the stock gcd design of the flow (ASAP7, routed and streamed by the
flow's own scripts) it found no gap in about 1 s.
