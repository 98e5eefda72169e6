=========================================
Ci-1: where the CI run spends its time
=========================================

Run ci-1 timed ``.ci/run`` end to end in fresh clones of the repository, with
an empty HOME, the flow at eight threads (``NUM_CORES``) and the sign-off
bench at six jobs, as CI runs it. Every line of the output was stamped as it
arrived, and each flow step's own time was read from its log. Ci-1a is commit
dbbf8ad (RTL of commit 4c99243, the placement flow of place-6), ci-1b and
ci-1c are the same commit with the changes below. The machine was shared with
a clock-tree and global-routing run of up to eight threads all along, and
ci-1a and ci-1b also ran beside the placement trials described below, so
their tool steps are slower than ci-1c's (yosys took 216, 281 and 224 s).

Where the time goes
===================

The bench side (lock, design, bench, coverage and mutants) ends after 3 to 4
minutes, so the critical path is the flow alone: synthesis, the floorplan,
placement, then the floorplan check and ``signoff run --early`` on the placed
database. In ci-1a the flow's tools ran for 31 minutes, and 2.4 minutes more
went by between the tool steps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Stage (wall time, s)
     - ci-1a
     - ci-1b
     - ci-1c
   * - bench side (in parallel)
     - 165
     - 233
     - 180
   * - synthesis (yosys, ABC, database)
     - 334
     - 354
     - 284
   * - floorplan, four steps
     - 178
     - 139
     - 116
   * - stock steps before global placement
     - 56
     - copied
     - copied
   * - global placement
     - 968
     - 990
     - 991
   * - resizing
     - 124
     - 117
     - 101
   * - detailed placement
     - 135
     - 150
     - 127
   * - floorplan check
     - 33
     - beside early
     - beside early
   * - early sign-off
     - 165
     - 163
     - 163
   * - whole run
     - 1,993
     - 1,915
     - 1,783

Global placement is half of the run, and most of it is the first
timing-driven pass. The stamped lines of ci-1c::

   14:02:05 [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   14:10:59 [INFO RSZ-0038] Inserted 13111 buffers in 3677 nets.
   14:12:42 [INFO GPL-0106] Timing-driven: worst slack -4.444e-10
   14:13:16 [INFO GPL-0047] Routability iteration weighted routing congestion: 1.2754
   14:13:24 [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   14:14:47 [INFO RSZ-0038] Inserted 10294 buffers in 4305 nets.
   14:16:33 [INFO GPL-0106] Timing-driven: worst slack -4.444e-10
   14:17:09 Took 931 seconds: global_placement -density 0.6 ...

Three things in make cost time without changing the result:

* ``flow/config.mk`` exports ``VERILOG_FILES`` as a recursive variable that
  runs Python. Make 4.4 expands every exported variable for each ``$(shell)``
  call and each recipe line, so every reading of the flow's makefile ran
  Python 31 times, 10.5 s on a bare ``make print-DESIGN_NAME``. The flow is
  read again for each step and each sub-make, which added up to about
  2 minutes of a run (68 s of synthesis and 50 s of the floorplan in ci-1a).
* With every pin placed by ``pins.tcl``, the stock steps ``3_1_place_gp_skip_io``
  and ``3_2_place_iop`` only read and wrote the floorplan again ("All pins are
  placed", and ``PPL-0002 Number of I/O 0``). Both databases had the sha1 of
  ``2_floorplan.odb``, for 45 s of tool time.
* The floorplan check (33 s) waited for nothing but ran before early.

The first timing-driven repair
==============================

To see where that repair spends its time, we ran the global placement step
again on ci-1a's floorplan, at two threads, with the resizer's ``repair_net``
debug messages on and every message stamped. The first 10,800 nets took
10 s. After that the repair slowed to about one net a second, in two units
only (the run was stopped after 11.5 minutes, before the repair ended):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Nets repaired
     - Time (s)
   * - ``key_xbar``
     - 8,739
     - 421
   * - ``departure``
     - 1,610
     - 261
   * - all others
     - 4,928
     - 4

The slow nets are single-load nets driven by the AO221 and AO22 cells of the
departure output mux and of the key crossbar, whose other inputs are the mux
selects. Synthesis builds each select as a tree of BUFx2 with ten loads
each, but timing-driven placement first removes every buffer (``RSZ-0026
Removed 4879 buffers``), so each of the four departure selects
(``entry_out``) drives 544 to 546 pins and two key crossbar selects drive 641
each. Each time the repair resizes one of those mux cells, the select's delay
and slew are found again over its whole RC tree and fanout. A 40 s ``perf``
sample of this phase was almost all OpenSTA delay calculation (DMP gate delay,
table lookup and pi-model reduction). The 2,050 loads of the profiles' read
address cost nothing, since none of them is resized.

We tried to keep the synthesized trees through global placement. With the
buffers set dont_touch, the repair stopped at once with ``RSZ-3006 Failed to
insert buffer before loads``, because a dont_touch load cannot be buffered.
With ``remove_buffers`` left out of the step, the repair took 86 s instead of
8.8 minutes, but the rebuffering pass after it then removed 11,964 buffers and
took 9 minutes instead of 1.5, so the first pass took 10.5 minutes either way.
That trial was stopped there and its timing was not read. Without
timing-driven mode global placement took 107 s, but the key crossbar missed
by 298.4 ps after resizing (place-6d). No placement setting was changed.

Changes
=======

* ``flow/flow.mk`` passes the source list to OpenROAD-flow-scripts on the
  command line, which overrides the exported one, so Python runs once per
  call (1.1 s a reading instead of 10.5 s). ``flow/config.mk`` was left alone
  because it is an input of the floorplan stage, and a change there would
  restart every build folder from the floorplan.
* The floorplan database is copied to ``3_1_place_gp_skip_io.odb`` and
  ``3_2_place_iop.odb`` instead of running the two stock steps. The floorplan
  check fails if a pin is off its edge, so a design with unplaced pins would
  still be caught.
* ``make ci-flow`` runs the floorplan check and early side by side, with the
  output of each kept together.

The placed database is the same file before and after (``3_place.odb``, sha1
d1cb36ab in ci-1a, ci-1b and ci-1c), so placed timing is unchanged:
-49.95 ps WNS and -347.9 ps TNS at SS with 24 failing endpoints (OpenSTA on
ci-1a's ``3_place.odb``, placement parasitics, the functional constraints),
and GPL's congestion estimate ended at 1.2754 in the second routability
round. The floorplan check passed every item and early passed placement,
constrained, exceptions and sdc in all three runs.

What limits the time
====================

Twenty minutes is out of reach with this flow. In ci-1c the tool steps alone
took 29.4 minutes, one after another: synthesis 4.7 minutes (ABC maps for
160 s of it), the floorplan 1.8, global placement 16.5, resizing and detailed
placement 3.8 and early 2.7. The two timing-driven passes are 13.7 minutes of
that (10.6 and 3.2 from each ``GPL-0100`` to its ``GPL-0106``), and the
repair inside them barely gains from threads (8.8 minutes from ``GPL-0100``
to ``RSZ-0038`` at four threads in place-6e, 8.9 at eight here). A faster CI
needs either a cheaper timing-driven repair on this netlist or a placement
without timing-driven mode that still holds the key crossbar, and neither
exists yet.

Not run or not checked
======================

The lock check was not applicable in the clones, which have no lock folder
beside them. CI on a build folder kept from an earlier run was not timed. The
repair's behaviour at other thread counts and the second timing-driven pass
were not taken apart. The trial that kept the synthesized buffers did not
finish its placement, so its timing and congestion are unknown.
