=========================
Bracket-PHV design review
=========================

The plan of Bracket-PHV was reviewed against the requirements before design
work, by working concrete cases through it. Every row below is a case that
failed on the plan, with the fix now in the design. Rows 1 to 6 come from the
first review and rows 7 to 10 from a second one. Rows 11 to 15 come from a
third review, of the specification after the pipeline was changed, by a
reviewer who saw only the requirements and the specification. Row 16 was
found in the placement runs, not by a review. Rows 17 to 24 were found by
reading the first full sign-off (run full-2r) against the requirements, and
rows 25 to 30 by a fourth review of the specification after the departure
override changed, again by a reviewer who saw only the requirements and the
specification. The last column names the testbench run, check or model that
covers the case. Test results are recorded
with the runs and are not repeated here.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 38 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Extraction E1 and update U1 of context 5 are accepted at edge 10. The
       plan found its hold only in cycle 10, after ``ext_ready`` had let E2
       in. A second update of context 5 at edge 11 then either held E1 again
       or let E1 read bank 1 at the edge U2 wrote it.
     - high
     - The hold is gone. Reads happen at acceptance + 2 and writes at
       acceptance + 1, so a same-edge pair needs no hold and the extraction
       sees the update. The only stall left is for an update accepted one
       edge after an extraction of its context. It is found in the update's
       request cycle, both readies go low for one cycle, the update writes
       one edge late, and a same-context extraction accepted with it is held
       one cycle. No bank reads and writes one address at one edge.
     - hazard, random (seeds 1 and 2), the macro models' same-address
       assertion, model: phv_pipeline
   * - 2
     - An arrival beat waiting for metadata macro 0 behind eight updates took
       the write port in the cycle owed to the last accepted update, so an
       extraction ordered after that update missed it or took 6 cycles. The
       departure override had the same fault on the read side.
     - high
     - An override registers the ready low one cycle ahead and takes only a
       cycle that no accepted or held request is owed. A waiting departure read
       is served within 4 cycles and an arrival write within 10.
     - starve, workload
   * - 3
     - Reloading table 3 takes four register handshakes about 30 core cycles
       apart, so about 60 extractions in between get keys that mix the old and
       the new profile.
     - medium
     - Words 0 to 2 go into a staging register, and writing word 3 copies the
       whole profile into the table in one core cycle. A key uses the profile
       held two cycles after its acceptance, old or new entirely.
     - reload
   * - 4
     - A core reset falls after beats 0 and 1 of a header. The distributor
       is not reset and sends beats 2 and 3, which the file takes as the start
       of a new packet, and every later packet is spliced. The deparser joins
       a partial header to the next.
     - high
     - ``hdr_in_sop`` and ``hdr_out_sop`` mark first beats. After a core reset
       the arrival side drops beats up to the next start, a start in the
       middle of a header restarts it in the same context, and the deparser
       drops a partial header on a new start. The match unit shares
       ``rst_n``.
     - core_reset, headers
   * - 5
     - A core reset while the memory crossbar sends a request every cycle.
       The plan reset the pass-through stages, so requests entering during the
       reset never left and the two-cycle latency broke.
     - high
     - The pass-through stages have no reset, and their latency is exactly two
       cycles through a core reset.
     - core_reset
   * - 6
     - With a select at every bank, every bank lies in some window, so
       ``EXTRACT_WINDOW`` moved only about 80 cells. Choosing 48 would save
       nothing and lose throughput to second extractions.
     - medium
     - The key crossbar is central, 256 ``EXTRACT_WINDOW``-to-1 multiplexers
       at the north centre. Below 72 the window is the low or the high banks
       of a half. The first synthesis moved 6,227 cells between 72 and 48.
     - first synthesis count at 72, 56 and 48 (67,099, 62,989 and 60,872
       cells)
   * - 7
     - An update sent with the same packet's next extraction drove both
       readies low after every same-context pair, which held the plan to 15
       cycles per packet.
     - high
     - Fixed latencies as in row 1. A same-edge pair needs no hold and both
       ports keep accepting. Only an update one edge after an extraction of
       its context stalls, which the match unit's protocol rule excludes.
     - workload (``cycles_per_packet`` at most 12), hazard
   * - 8
     - The plan's two-beat departure buffer could not read a header in the
       four read cycles per packet that extractions leave free, which held
       the plan to 16 cycles per packet.
     - high
     - A four-beat buffer with an output register. Each departure read slot
       reads two beats from disjoint banks (beats 0 and 3, then 1 and 2) and
       both metadata macros, so a header needs two free read slots.
     - workload, starve
   * - 9
     - The plan did not define what a core reset does to the profiles and the
       staging register.
     - medium
     - Neither has a reset, and both survive either reset. A pending word-3
       write completes after the core reset with the staged words intact.
     - core_reset
   * - 10
     - "Resident" was undefined for a context that had ended but not departed,
       and for an extraction on the same edge as ``upd_last``.
     - medium
     - A context is resident from the cycle of its ``pkt_valid`` until the
       edge at which its ``upd_last`` is accepted. Requests are checked in
       their request cycle, so an extraction accepted with ``upd_last`` is
       legal and sees the final update. A later update is an error and is
       dropped.
     - errors, hazard

   * - 11
     - E1 of context 5 is accepted at edge 10, then U1 and E2 of context 5
       together at edge 11, breaking the match unit's rule. E2 is held in
       stage A in cycles 11 and 12. An update and an extraction of context 5
       sent together in cycle 12 keep the rule but meet the held E2, stall
       again, and the pattern repeats with every key at six cycles.
     - high
     - When an extraction is held, both readies stay low for two cycles, so
       nothing can meet it in stage A. One breach costs one six-cycle key.
     - hazard, model: phv_pipeline
   * - 12
     - The rule on the match unit is not in the requirements. Two independent
       tables on one context break it: an extraction of table 2 accepted at
       edge 20 and the update of table 1 at edge 21.
     - medium
     - None in the design. No request sequence can keep exact ordering and
       five-cycle keys here, so the rule stays, is stated as an obligation in
       the integration notes, and its cost is bounded by row 11. The
       alternative (the paired extraction not seeing the update) was not
       taken because it breaks the program's ordering silently.
     - hazard
   * - 13
     - ``rst_n`` falls in cycle 20. The synchronizer makes the reset take
       hold at edge 22, so the readies are still high in cycles 20 to 22 and
       a beat accepted at edge 23 goes into logic that is being reset. The
       ports document said the readies are low while ``rst_n`` is low.
     - medium
     - The ports document states the assertion latency (readies and valids
       low from the third edge after ``rst_n`` falls), and a transfer
       accepted before that is discarded with everything in flight.
     - core_reset, reg_reset
   * - 14
     - The outline was sized from the 6,000 um2 estimate, but the first
       synthesis gives 7,744 um2 before scan, which would start at 56%
       utilization in a 195 by 122 um core.
     - medium
     - The floorplan script sizes the core from the synthesized area with
       the scan flops. The outline in the specification is replaced by the
       placed figure.
     - placement run, floorplan check in CI
   * - 15
     - A held extraction reads its profile one cycle later, so an extraction
       accepted before ``reg_req`` rises could get the new profile.
     - low
     - The ports document states the rule per read edge (``p <= a+3`` for a
       held extraction). Every key still uses one whole profile.
     - reload
   * - 16
     - The update-to-write stage carries the write flag and the slot match
       from central registers across the bank row, then the lane match, byte
       priority and write multiplexer. After placement it missed by 180 to
       280 ps (runs place-5 and route-1).
     - high
     - Each slice matches the update's slots in the request cycle and
       registers its byte picks beside its macro, which leaves the write
       cycle an AND-OR select. Cycle behaviour is unchanged.
     - bench (all runs), run route-2
   * - 17
     - An update of context 5 is accepted one edge after an extraction E1 of
       context 5, and an extraction E2 of context 5 with it. E2 is held a
       cycle and its key comes 6 cycles after its request, against the
       requirements' 5 with no condition on the match unit.
     - high
     - None yet. A merge of the update's bytes into E1's word in the read
       registers measured 347 um2 of cells, and a merge at the key 890 um2,
       against about 270 um2 left in the outline. The stall cycle also
       refuses requests, which would need a second update register.
     - key_latency (fails, listed in signoff/pending and run apart from
       the sign-off bench by ``make key-latency``)
   * - 18
     - A match unit offers extractions in exactly two cycles of three. The
       departure override fired after two refused cycles although the next
       read slot was free anyway, and each firing cost an extraction offer:
       12.43 cycles per packet against the required 12.
     - high
     - The departure override drops ``ext_ready`` only in a cycle in which
       an extraction is accepted.
     - paced (FIGURE paced_cycles_per_packet), pipeline model
   * - 19
     - Setup fell 63.5 ps between the global and the detailed route on the
       key crossbar's select paths (full-2: -18.8 to -82.3 ps), and the
       update clock gate's enable came from ``upd_valid`` after its 355 ps
       budget.
     - high
     - The global route's repair times wires with capacitance fitted to the
       extraction (13% over the platform's, 20% in the crossbar). The gate
       enables of the update register, the slices' byte picks and the
       extraction stage come from flops. Copies of the window side register
       and a split select decode were tried and withdrawn (global placement
       diverged, or the crossbar lost timing).
     - route-loss-1, full-3, full-5 (setup -27.9 ps after the global
       route's repair and -45.8 ps extracted, a loss of 18 ps; still open)
   * - 20
     - 3,454 pins over 100 ps of slew at SS after the route (full-2r), the
       worst on the ``key_data`` outputs behind registers up to 90 um from
       their pins.
     - high
     - Slew repair aims at 80 ps from the tree stage's last repair and at
       90 ps at global route, the output registers of the request and update
       groups and the key's control sit in a band under their pins, and the
       wire capacitance of the global route's repair is the extraction's.
     - full-3, full-5 (895 pins at SS without the ECO stage), eco-9 (618;
       still open)
   * - 21
     - Departure's ``out_valid`` and ``out_sop`` at the south-east corner were
       clocked 58 ps after the port registers' mean at SS, with no earlier
       tree tap within 40 um.
     - medium
     - A late port register with no earlier tap near it gets a clock buffer
       of its own, fed from an earlier tap up to 120 um away.
     - full-3, full-5 (``out_valid`` within the limit; three key table
       registers in the north band 0.43 ps over), eco-9 (40.87 ps, passes)
   * - 22
     - The detailed route stopped after 11 passes with 15 violations, one a
       short that LVS then found.
     - medium
     - The router runs to 30 passes.
     - full-5 (no violations after 22 passes; routing, LVS and DRC pass)
   * - 23
     - The ECO stage's repair timed the nets that it added or changed with
       no wire (EST-0027): -10.3 ps on its own view, -75.1 ps at sign-off.
     - high
     - Its repair estimates those nets' wires beside the other nets'
       extraction. Its route keeps the clock nets' wires and routes every
       signal net again, since kept wires converged too slowly and a route of
       the clock nets from a shared global route moved the tree (eco-8).
     - eco-7, eco-8, eco-9 (on by default: sign-off -41.9 ps, hold met, one
       router violation)
   * - 24
     - B0 raises the hold uncertainty to 10 ps and lowers the transition
       limit to 80 ps with an ECO of at most 3% new instances. On full-2r, 49
       endpoints were under 5 ps of hold slack, and 9,280 pins lay between
       80 and 100 ps at SS, more than such an ECO can mend.
     - high
     - The tree stage's last slew repair aims at 80 ps. Each full run's
       record counts both (``make b0-room``).
     - full-3, full-5 (49 endpoints under 5 ps and 11,975 pins between 80
       and 100 ps), eco-9 (1 and 8,984: the room is still not there; open)
   * - 25
     - The ports document let a request in at the second edge after an
       extraction was held, where the specification and the RTL keep both
       readies low.
     - medium
     - The ports document follows the RTL.
     - hazard
   * - 26
     - ``rst_n`` falls in cycle 20. The core resets at edge 22, but the
       readies were loaded in cycle 21, so a request offered in cycle 22 is
       accepted at edge 23 with the core in reset.
     - medium
     - The core resets one edge after the port flops, so every ready is low
       before the core's reset takes hold.
     - core_reset
   * - 27
     - The departure figure of row 18 cannot be a steady state: at two offers
       in three, eight extractions need at least 12 cycles, so a measured
       11.46 cycles per packet means that the window or the pacing is not
       what the run states.
     - low
     - The window reached into the drain after the last header, and
       completions come in waves of 64 contexts. The run now keeps headers
       coming and measures whole waves: 12.00 cycles per packet.
     - paced
   * - 28
     - Bank k's arrival write waits behind updates accepted at edges w to
       w+7, and none is offered at w+8. The arrival override still drops
       ``upd_ready`` in cycle w+8, although the port is free anyway.
     - low
     - The arrival override fires only when an update is accepted at the end
       of the eighth refused cycle. The bound of 10 cycles holds.
     - headers, pipeline model
   * - 29
     - The specification's pipeline table put the update's lane match after
       acceptance, where the slices register their byte picks in the request
       cycle.
     - low
     - The table follows the RTL.
     - none (documentation)
   * - 30
     - An extraction accepted at the same edge as its context's ``upd_last``
       met a rule that spoke of "a resident extraction", and the arrival
       side's write rule read as "in alternate cycles".
     - low
     - Both rules are worded by the request cycle's residency and by the
       update stage's writes.
     - none (documentation)
   * - 31
     - Global placement diverged at its end in full-2 and full-4, when the
       placement regions reached their overflow target one after another, and
       went back to a snapshot: full-4's at overflow 0.194, which legalization
       spread into clumps that the global route could not clear (109
       overflowed gcells).
     - high
     - The placer's step coefficient is bounded at 1.03 instead of 1.05, and
       the same netlist converged without a divergence (trial gp-a). The
       north band's removal alone avoided it too (gp-b), with more wire and
       worse timing after the global route.
     - full-5 (global route without overflow, router clean)

The budgets were also recomputed and close: the outline (about 195 by
122 um), the bank row (187.8 um of the width), the north pins (882) and the
hold buffers (about 3% of cell area). The update-to-write stage was thought to
close too, and row 16 shows that it did not. They are
derived in *Bracket-PHV specification*, sections Timing budgets and Floorplan.

The fixed-latency pipeline of rows 1 and 7 replaces part of the plan. Rows 11
to 15 are its review.
