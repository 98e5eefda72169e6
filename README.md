# Bracket-PHV

Bracket-PHV (`phv_file`) is the packet header vector file of one match-action
processor. It keeps 64 packet contexts of 2,048 header bits and 128 metadata
bits in sixteen 128x64 and two 64x64 register-file macros. Headers arrive from
the distributor on the west edge and leave toward the deparser on the east
edge, the match unit on the north edge reads 256-bit keys through a key
crossbar and writes action results back through a writeback merge, sixteen key
profiles load over an asynchronous register port, and the memory crossbar's
384-bit request bus passes through in two register stages. The block is built
on ASAP7 for 1.125 GHz at the slow corner with OpenROAD-flow-scripts.

![Routed layout, one colour per unit](runs/route/phv_file_final.png)

Routed layout of run route-4 (RTL of commit 4c99243, flow of commit 906f98b
with the detailed-route and fill settings of the commit that records it): the
bank row of eight back-to-back pairs with each pair's slice logic held beside
it (blue), the metadata pair below it (green), the key crossbar (red) north of
the row, and the two pass-through stages in bands at the north-west and
south-west edges (grey).

## Status

The design is **not signed off**. The RTL was frozen at commit 808defc and
changed once since, at commit 4c99243, because the update-to-write stage
missed by 180 to 280 ps after placement: each slice now registers its update
byte picks beside its macro (design review row 16, run record
runs/place_5.rst). Cycle behaviour did not change.

Route-4 is the first pass to a streamed layout and a whole sign-off run in both
modes (runs/route_4.rst). It took route-2's global route, which had no repair
after the tree, through 11 passes of detailed routing (478 violations left),
fill, the final stage without the ECO stage, the GDS and the hand-off views.
`signoff run` then passed lock, size, design, bench, coverage, mutants,
equivalence, placement, macros, grid, antenna, power, corners, parasitics,
constraints and goals, and failed timing, slew, clocks, IR drop, routing, DRC
and LVS. Three more checks failed on the project's side and passed when run
again on the same database after the fixes: structure and crossings, which
lacked configuration entries for the lockup latches and the register-port
handshake, and the gate-level simulations from all-ones flops, where the macro
models flagged the power-up state at the first clock edge. All misses are in
`signoff/pending` with their figures.

Since route-4 the flow has changed in ways that have not yet been routed in
detail, so the routed figures below are route-4's (commit e28252c for its
record). The metadata pair sits 6 um above the core's south edge (grt-6), the
M7 to M9 straps are every 10.8 um, and sign-off reads the macros with the
specification's 4 mW alone. Placement keeps each bank pair's lane match in a
strip above the pair (place-6) and the departure output register, its clock
gate and the gates in front of the gate's enable in a band at the east edge
beside the `hdr_out` pins (place-8), and the departure control and the key
window's side logic in regions of their own (place-9). The tree stage splits clock gates whose
registers spread wide (cts-10), removes the placement regions once the gates
are split, because the detailed placer pushed every new buffer out of each
region whose group it was not in, and aligns the port registers to the
registers' mean arrival (cts-9). Global routing routes the clock nets alone
first, in a process of their own, and the repair at global route times the
full route with the clock nets' parasitics from that route, whose guides the
detailed router then follows (grt-11). In a full route the router had detoured
the tree's top nets round the congestion over the bank row, which gave 729 to
938 ps of clock skew (grt-8, grt-10).

The current flow has been run through the tree stage (cts-14, on placement
place-9c) and, one placement earlier, through the repair at global route
(grt-12, on place-8b). Place-9c also holds the departure control in a box
beside the metadata column and the key window's side flop with its
multiplexers in strips over the pair columns, and its worst placed slack is
-26.2 ps (TNS -707 ps, on the update's byte picks), within the placed target
of about -45 ps again. After the tree the worst setup slack is -1.4 ps (TNS
-2.6 ps) and hold passes (+4.6 ps), with 205.2 ps of setup skew (cts-14). On
place-8b, grt-12 routed globally with no overflow and left -120.1 ps (TNS
-4.1 ns) on the key register after its repair, which had reached -40.5 ps
before the legalization and incremental route that followed it. Route-5, the
detailed route of grt-12, had finished two passes with 48,274 and 16,803
violations (route-2: 54,230 and 24,357) when it was stopped unfinished. The ECO
stage has not yet completed a run: on route-4's database it repaired setup on
extracted parasitics from -326.9 to -48.4 ps before legalization, and its
incremental global route had not ended after an hour (eco-1). These figures
come from the records of commit fd45f9e.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 1.125 GHz (888.8 ps) | -326.9 ps routed and extracted, without repair after the tree (TNS -146.6 ns); current flow: -26.2 ps placed (place-9c), -1.4 ps after the tree's repair (cts-14), -120.1 ps after repair at global route (TNS -4.1 ns, grt-12 on place-8b) | route-4, place-9, cts-14, grt-12 |
| Setup / hold uncertainty | 27 ps / 5 ps | in the constraints of both modes | sdc |
| Port budgets | 485 / 445 / 355 / 400 ps, register port 2 ns | in the constraints; sign-off passes sdc and constrained | route-4 |
| Hold | no negative slack at any corner | -108.2 ps (SS), -65.3 ps (FF); +4.6 ps (SS) after the tree (cts-14); -23.8 ps (SS) at global route on the macros' write-data pins (grt-12) | route-4, cts-14, grt-12 |
| Max transition | 100 ps | 8,345 pins over at SS, worst 670.8 ps | route-4 |
| Clock at port registers | within 44.4 ps of the mean (sign-off) | 153.5 ps at SS routed; 26.5 ps (SS) and 34.8 ps (FF) after the tree, estimated | route-4, grt-8 |
| Clock-pin slew | 60 ps at TT (sign-off) | 229.6 ps, 275 pins routed; 52.4 ps after the tree, estimated | route-4, cts-9 |
| SLVT share | at most 25% of cells | 1.79% (1,594 of 89,266) | route-4 |
| Hold buffers | under 10% of cell area | 6.86% | route-4 |
| Outline | 1.6:1, 46% starting utilization | 216.43 x 135.54 um core (1.597), 220.75 x 139.86 um die, 45.9% at the start, 58.2% routed | route-4 |
| Pin edges, routing layers | as the plan gives them, M1 to M7 | floorplan check passes; sign-off routing finds no wire above M7 | route-4 |
| Routing, DRC, LVS | clean | 478 router violations, 9 DRC markers, 74 LVS shorts | route-4 |
| Static IR drop | at most 3% per rail, 4 mW per macro | 4.54% (VDD), 3.79% (VSS) with 4 mW a macro; 8.56% in the whole run, which counted 10.2 mW a macro | route-4 |
| Power | workload activity | 124.4 mW with 4 mW a macro (235.9 mW in the whole run, with the macros' own Liberty power added) | route-4 |
| Throughput | one packet every 12 cycles | 10.65 cycles per packet (bench workload) | bench |
| Extraction request to key | at most 5 cycles | 5 cycles; 6 only when the match unit breaks its rule (see the specification, section Pipeline) | bench |
| Writeback visible to an extraction | at most 4 cycles after acceptance | at the same edge | bench |
| Scan | 16 chains, clock gating | 16 chains of 671 to 672 flops with 2 lockup latches; shift simulation passes on the routed netlist | route-4 |
| Size | about 50,000 cells (estimate) | 58,837 cells synthesized at the 48-slot window | route-4 |
| Bench | self-checking, mutants, coverage | bench, mutants and coverage pass (100% of lines and branches); on the final netlist every test passes from random flop states | route-4 |

Open items are listed in `signoff/pending`. Known weaknesses:

- The five-cycle key latency holds only while the match unit keeps one rule
  (no update for a context in the cycle right after an extraction of that
  context). The requirements do not state this rule, and it must be agreed
  with the match unit's owners (specification, section Pipeline).
- With a match unit that offers extractions at exactly two cycles in three, a
  scratch test measured 14.0 cycles per packet with the departure override
  after two refused cycles (12.4 with the override after eight). The bench's
  workload, which offers extractions as the lookups allow, measures 10.65.
- The mutant that survived in `phv_lane_merge` before commit 4c99243 (a lane
  match forced to 1, seen only in write-data bytes whose mask is low) belongs
  to a structure that no longer exists. The mutants drawn for the new lane
  merge were all caught (30 of 30, 20 of 20).
- Registering the byte picks in each slice made the paths from those flops to
  the macros' write pins short, so the macros' 50 ps hold time now needs
  delay cells there. Hold repair after the tree keeps 50 ps of setup slack
  and leaves about 30 ps of hold at those pins to the ECO stage.
- Detailed routing of route-2's global route takes 2 h 20 min with 14 threads
  to reach 478 violations (11 passes) and, at eight threads, about six hours
  to reach 16. Its later passes use about two cores, because their violations
  gather at the two mouths beside the metadata column. More global-route
  reserve there (grt-5) only overflowed, so the floorplan now leaves room at
  the mouths (grt-6); that floorplan has not reached detailed routing.
- The stock repair at global route ends with an incremental route that did
  not end in two hours (route-3), and routing the whole design again after
  the repair undid it (grt-6). The flow's hook keeps the first route and
  routes only the repaired cells' nets again, which takes minutes (grt-11,
  grt-12). Setup lost 80 to 100 ps between the end of the setup repair and the
  incremental route after its legalization, where a few new or resized cells
  still move up to 20 um (grt-12); which move costs it has not been traced.
  Hold repair on global-route parasitics moved at six seconds a move, so hold
  is repaired after the tree and in the ECO stage only.
- The key register paths (bank read words to `key_xbar/key_data_reg`) swing
  by tens of picoseconds between placements and are the worst after the
  repair at global route in grt-12 (-120.1 ps); not traced.
- The clock nets' guides from their own route are handed to the detailed
  router although the signal nets were routed without them, so the clock
  wires add demand that the global route did not see (41,743 um against
  1,425,083 um in grt-12). Whether that costs detailed-routing violations is
  seen in route-5.
- The hand-off views (GDS, abstract LEF, netlist, a timing view at each
  corner, SPEF and both modes' SDC) were written from route-4 by the commands
  of `make handoff`, called directly; the target itself has not run. The ECO
  stage has not been run, since route-4 is too far from timing closure for it.
- Sign-off adds the power given for a macro to what the macro's Liberty view
  states (6.2 mW at the workload's activity for these fake macros). Sign-off
  therefore reads the macros' timing from copies of the kit's views without
  their power groups (`make macro-views`, `scripts/macro_power_views.py`), so
  that each macro counts the specification's 4 mW alone. Route-4's whole run
  predates this and counted 10.2 mW a macro (8.56% of drop); the power and IR
  checks run again with the copies gave 4.54%, still over 3%.
- Sign-off holds every register on a port path within 44.4 ps of the mean
  clock arrival. The tree builder gives each clock gate a deep tree of its
  own, and several gates clock registers all over the core (each beat entry
  of the arrival buffer 552 registers), so the tree stage aligns the port
  registers afterwards (`flow/scripts/port_skew.tcl`). That costs setup at
  the big gates' enables. Whether the alignment survives routing has not been
  seen, since no aligned tree has been routed.
- Global routing clears its overflow only with 30% and 25% of reserve on M2
  and M3. It needed 16 extra iterations and 14 minutes in grt-12 (23 and 60
  minutes in grt-8), with the overflow above the metadata pair and over the
  key crossbar.
- `phv_bank_slice` and `phv_meta_slice` repeat their lane-merge instance and
  write port (about 12 lines). They are kept as two modules because the
  macros differ in address width and the metadata slice's arrival writes
  carry a mask.
- CI takes about 30 minutes (1,783 s in run ci-1, runs/ci_1.rst), over the
  20 minutes aimed at, and its critical path is the flow. Global placement
  takes 16.5 minutes of it, and its two timing-driven passes 13.7. Their
  first repair slows to about a second a net on the departure mux and key
  crossbar cells, whose selects drive 544 to 641 pins once the synthesized
  buffers are removed, because each resize times that whole select again.
  Without timing-driven placement the key crossbar missed by 298 ps.
- The placement of run place-6 routes globally without overflow, but after 13
  extra iterations against 9. Its extra overflow sat in the channel between
  the bank row and the metadata pair, which holds 12% more cells now that the
  pair regions reach only 2 um under the row.
- Flow stages now restart on a change to the content of their inputs
  (checksums in `build/flow/stamps`), not on file dates. A stamp that is
  created for the first time is dated back, so an old build folder is taken
  as up to date.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog RTL, one module per file |
| `tb/` | the testbench, its vectors and our models of the two macros |
| `model/` | the Python reference model and the Murphi ordering models |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | OpenROAD-flow-scripts configuration and our stage scripts |
| `scripts/` | the floorplan check, the layout picture and the own checks after layout |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, ports and registers, design review, integration notes, ordering models |
| `runs/` | the run log and a record of each run that decided something |

## Tools

- `signoff`, the sign-off command of this machine (only SIGNOFF PASS is signed off)
- OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME` set), the ASAP7 platform
- Verilator, Icarus Verilog, Python 3
- rumur (Debian package), for `make model` only

## Test

    make ci

This runs `signoff run signoff/phv_file.toml --only lock,design,bench,mutants,coverage`
beside the flow through placement, then the floorplan check and
`signoff run --early` on the placed database. `make model` runs the ordering
models (outside CI). `make signoff` builds the layout to GDS and runs the
whole sign-off and the own checks (scan shift, four-state simulation, layout
figures). `make handoff` writes the views for the top (GDS, abstract LEF,
netlist, a Liberty timing view at each corner, SPEF and both modes' SDC) into
`build/flow/handoff`.
