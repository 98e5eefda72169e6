==========================================
Cts-10: clock gates split by location
==========================================

Synthesis gives every enable one ICGx1, so single gates clock registers all
over the core: each arrival beat entry 552 registers, each departure beat
entry 546, the departure output register 544, each pass-through stage 384, the
key register 256, the update registers 155 and each profile table 128. Cts-10
runs the tree stage twice on main's current placement (RTL of commit 4c99243,
placed with the flow of commit dbbf8ad) with the new hook
``flow/scripts/gate_split.tcl``: cts-10a as first written (commit a32669c) and
cts-10b with the test enables repaired too (commit 7ad7f65). The reference is
main's own tree stage on the same placement (flow of commit dbbf8ad). Every
figure is an estimate on placement parasitics with the clock wires on M5, as
the flow sees them after the tree, because no route was run.

Cause
=====

The tree builder puts the gates on a tree of their own and builds a separate
tree under each gate, three or four buffers deep for the gates that reach
across the core. In the reference, the departure output gate's clock pin came
148 ps after the edge, against a mean of 376 ps over all registers, and its
enable, which comes from the ``hdr_out_ready`` port with a 445 ps budget
counted from that mean, was the worst setup path::

   [INFO CTS-0011]  Clock net "clk" for macros has 69 sinks.
   [INFO CTS-0098] Clock net "departure\/out_clk"
   [INFO CTS-0099]  Sinks 550
   [INFO CTS-0102]  Path depth 3 - 4
    422.13 source latency departure/entry_valid[1]$_SDFF_PN0_/CLK ^
   -148.10 target latency departure/out_gate/icg/CLK ^
   departure/out_gate/icg/ENA (ICGx1_ASAP7_75t_R)  941.01 1039.76  -98.75 (VIOLATED)

Over the 70 gates, the clock pin came 84 to 226 ps ahead of the mean of the
gate's own registers. Neighbouring flops behind different gates were clocked
far apart, and hold repair after the tree found 7,302 failing endpoints and
inserted 8,438 buffers, 5,224 of them on scan inputs.

Fix
===

The hook runs at the end of ``cts.tcl``, before ``clock_tree_synthesis``. For
every gate it sorts the registers by placement group and halves each set at
the median of its wider side until every part holds at most 80 registers
within a 50 um square. Parts that still fit together are then merged, smallest
first, because the median cuts leave fragments of a few registers. The limit
comes from the tree. An ICGx1 gains about 7 ps of slew per fF at SS, so it can
drive only one BUFx12 beside it, and that buffer reaches four leaf buffers (the
tree's leaf clusters are 20 registers within 50 um) in a 50 um square with
about 5 fF of pins and 17 fF of wire, or 32 ps of slew. The cluster nearest the
gate keeps it, and every other cluster gets a copy named after it (for example
``departure/out_gate/icg_split6``, driving ``departure/out_clk_split6``) with
the same CLK, ENA and SE nets. Each copy is placed at the register nearest the
middle of its cluster and joins its registers' placement group where they have
one, and the enable nets are repaired before the copies are legalized::

   [INFO FLW-0837] Clock gate departure/out_gate/icg: 544 registers in 12 clusters of 12, 5, 17, 34, 34, 50, 52, 68, 68, 68, 68, 68.
   [INFO FLW-0838] Split 32 of 70 clock gates by location, with 160 copies.
   [INFO RSZ-0038] Inserted 241 buffers in 177 nets.
   max displacement           26.8 u
   [INFO CTS-0011]  Clock net "clk" for macros has 228 sinks.

The split gates are the beat entries, the output register, the key register,
the pass-through stages (in eight clusters of 48 each, inside their bands),
the update registers, the profile tables and their staging words, the issue
logic's 12-register gate and the register port's gate on ``reg_clk`` (42
registers over 65 um). The slices' gates already fit. Every gated tree came out
two buffers deep (``Path depth 2 - 2``). Every gate drives a single root buffer
with 22 to 45 ps of delay, except one copy of the issue logic's gate, which
drives its one register.

Cts-10a left the test enables of the copies at up to 800 ps of slew, because
``repair_design`` passes over a net that case analysis holds constant, and
``test_mode`` is held at 0::

   departure/out_gate/icg_split10/SE     100.00  799.64 -699.64 (VIOLATED)

Cts-10b lifts the case analysis on ``test_mode`` for the hook's repair.
Its repair then took 263 buffers in 183 nets, and four test enables stay
just over the limit at the end of the stage (102.6 ps at most).

``port_skew.tcl`` and ``post_cts.tcl`` ran unchanged on the result. The SRAM
clocks still hang on the register tree (``FLW-0826`` for all 18 macros), the
constraints name no gate instance, and their reference register is a flop
(``key_xbar/key_data_reg[228]``), because a clock gate is no sink in the mean
arrival.

Results
=======

Setup, hold, the stage's end-of-run slew report and the area come from the
tree stage's own log. The port-register figures at SS and FF and the hold
buffer share come from ``scripts/layout_figures.tcl`` on each ``4_cts.odb``
without SPEF. The count of failing setup endpoints, the TT figures, the
clock-pin slew, the register spread and the gate arrivals come from a session
of ours with the three corners loaded on the
same databases. Gate and register arrivals are the late rising arrival at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Reference (dbbf8ad)
     - Cts-10a
     - Cts-10b
   * - clock gates
     - 70
     - 230
     - 230
   * - gated tree depth
     - 2 to 4
     - 2
     - 2
   * - gate clock ahead of its registers
     - 84 to 226 ps
     - 22 to 116 ps
     - as cts-10a
   * - setup after the tree's repair, SS
     - -98.8 ps, TNS -607 ps, 70 endpoints
     - -122.7 ps, TNS -1,179 ps, 34 endpoints
     - -122.7 ps, TNS -1,204 ps, 39 endpoints
   * - worst enable slack at a gate, SS
     - -98.7 ps (2 gates failing)
     - -122.7 ps (10 copies failing)
     - -122.7 ps (10 copies failing)
   * - hold after the tree's repair
     - -21.1 ps
     - -7.5 ps
     - -7.5 ps
   * - hold endpoints, hold buffers
     - 7,302, 8,438 (6.07% of cell area)
     - 4,089, 4,274 (3.17%)
     - 4,091, 4,276 (3.17%), 3,071 on scan inputs
   * - all registers' clock arrival, SS
     - 351.9 to 478.4 ps (126.5 apart)
     - 329.4 to 433.7 ps (104.4)
     - as cts-10a
   * - port registers, worst distance from their mean at SS, TT, FF
     - 26.5, 30.8, 34.8 ps
     - 30.7, 20.9, 24.0 ps
     - 30.7, 20.9, 24.0 ps
   * - clock-pin slew, TT
     - 48.4 ps (an SRAM ``rclk``), none over 60 ps
     - 48.5 ps, none over 60 ps
     - 48.5 ps, none over 60 ps
   * - max-slew violations at the end of the stage
     - 349
     - 422 (197 on test enables)
     - 228 (4 on test enables)
   * - design area
     - 17,075 um2
     - 16,808 um2
     - 16,813 um2
   * - stage run time
     - 18 min 26 s (eight threads)
     - 21 min 59 s (four threads)
     - 20 min 29 s (four threads)

The hook takes about 80 s, most of it the enable repair. Hold repair after the
tree took 92 s against 149 s, but the reference ran on eight threads and
cts-10 on four, so the stage times do not compare.

What failed
===========

Setup got worse on one path. The departure output register's 544 flops lie
between x = 37 and 217 um, and its enable is decoded from ``hdr_out_ready`` at
the east edge. The copies now get their clock about 100 ps ahead of their
registers instead of 226 ps, but the enable reaches the far ones through a
chain of eight buffers after the decode. At the worst copy the enable arrives
157 ps later than at the single gate of the reference, while its required time
moved only 133 ps::

                         445.0  849.2 v input external delay
                               1197.1   data arrival time
                         259.7 1148.5   clock network delay (propagated)
                               1074.4   data required time
                               -122.7   slack (VIOLATED)

Ten copies fail where one gate failed, which doubles the TNS. The split cannot
recover this path, because the enable and the gated tree together still have
to span the distance from the port to the far registers. The output register
would have to sit near the east edge, which is a placement change. The key
register's data paths also got worse (-27.7 to -50.1 ps). Their clocks moved
little (capture at 344 ps against 340), and the worst path's data delay is
40 ps longer than the reference's worst, which was not traced. The 51 leaf
buffers of the register tree with over 100 ps of slew at their inputs were
there before too (53 in the reference) and are not caused by the split.

Not checked
===========

No global or detailed route was run, so the routed skew, slew and setup are
not known. Sign-off's equivalence check was not run on these databases, and
neither was the floorplan and scan check of CI, which reads the placed
database. The copies share each gate's nets and each register keeps its gate's
enable, so the netlist stays logically the same by construction.
