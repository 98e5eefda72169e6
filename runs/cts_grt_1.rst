==================================================
Clock tree and global route of place-4 (cts-1, grt-1)
==================================================

Clock tree (cts-1)
==================

The tree step of ``make final`` on place-4 took 16 minutes. The leaf clusters
now hold up to 20 flops, the SRAM clock pins hang on the register tree, and
hold repair may use the RVT delay cells. From ``4_1_cts.log``:

::

   [INFO FLW-0824] Register clock arrival: late mean 408.6 ps over 9442 pins, mean 382.3 ps slow and 223.1 ps fast.
   [INFO RSZ-0094] Found 91 endpoints with setup violations.
       final |  0 | 77 | 2 | 0 | 1 | +0.0% | 0.145 | 0.0 | 0.0 | 0 | arrival/entry_select\[12\]$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 7583 endpoints with hold violations.
       final | 1134 | 5 | 0 | +5.7% | -29.789 | -136.433 | key_xbar/key_data_reg[231]$_DFF_P_/SI

Setup was repaired to +0.1 ps with 77 resized cells (67 of them a Vt swap)
and 2 buffers, and the arrival clock-gate enables, which missed by 85 ps in
the trial, are no longer among the failing paths. Hold repair left three SI
pins short (worst -29.8 ps, RSZ-0064) and cost 5.7% of area. After the
detailed placement that follows, the stage report reads a setup WNS of -91.4
ps (``bank_slice[6]`` write data) and TNS of -1,889 ps, because legalizing the
hold buffers moved cells on the write paths. The SRAM clocks arrive 484 to
485 ps late at SS, one buffer after the registers' mean, and no SRAM was
moved earlier, since none had setup slack to spare before the repair.

A copy of this stage run on a patched copy of the placement (the first place-4
attempt, with 23 metadata cells taken out of their group) gave 9,228 hold
buffers, 8.04% of the standard-cell area (``scripts/layout_figures.tcl``,
placement parasitics), against 9.4% in the trial.

Global route (grt-1)
====================

Global routing at a 5% reserve above M3 needed 19 extra iterations and then
had no overflow (overflow 163 after 5, 38 after 10, 9 after 15). Wire length
is 1,393,666 um, against 1,097,206 um in the trial.

::

   M2   671134   333823   49.74%   0 / 0 / 0
   M3   927352   481528   51.93%   0 / 0 / 0
   M4   869327   424373   48.82%   0 / 0 / 0
   M5   908769   368217   40.52%   0 / 0 / 0
   M6   707998   281772   39.80%   0 / 0 / 0
   M7   717731   187432   26.11%   0 / 0 / 0

The stock repair that follows took 30 minutes for repair_design (2,174
buffers on 1,271 nets). Setup repair on global-route parasitics then started
from -400.6 ps and 2,126 failing endpoints (the bank slices' write data and
the departure output register) and had reached -123.9 ps when the incremental
global route inside it stopped the run with

::

   [ERROR GRT-0183] Net clknet_0_bank_slice\[4\].slice\/read_clk: heap underflow during 3D maze routing.

after 97 minutes, with no database written. That net carried the clock trunk's
non-default rule. The next run therefore routes every clock net with the
default rule, skips the stock repair at global route
(``SKIP_INCREMENTAL_REPAIR``), and leaves timing and slew repair to the ECO
stage on the routed database (``flow/scripts/eco.tcl``), which works on
extracted parasitics.

The setup figures at global route are far worse than in the trial (-88.8 ps
functional), with longer wires (+27%). Where the time goes on the write paths
has not been read in detail yet.
