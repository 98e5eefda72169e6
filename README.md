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

Routed layout of run full-1 (RTL of commit 4c99243, flow of commit 0ffd52b):
the bank row of eight back-to-back pairs with each pair's slice logic held
beside it (blue), the metadata pair below it (green), the key crossbar (red)
north of the row with the key window's side strips just above the pair
columns, and the two pass-through stages in bands at the north-west and
south-west edges (grey).

## Status

The design is **not signed off**. The RTL was frozen at commit 808defc and
changed once since, at commit 4c99243, because the update-to-write stage
missed by 180 to 280 ps after placement: each slice now registers its update
byte picks beside its macro (design review row 16, run record
runs/place_5.rst). Cycle behaviour did not change.

Full-1 is the first run of the current flow from a clean checkout with an
empty build folder through every stage (runs/full_1.rst): placement, the
clock tree, global route with its repair, 11 passes of detailed routing, fill,
the final stage and the GDS, then the whole sign-off and the own checks. It
ran `make signoff ECO=0`, so the final stage took the detailed route as it
stood; the ECO stage was being reworked beside it (runs eco-2 and eco-3).
`signoff run` passed lock, size, design, placement, structure, grid, bench,
coverage, crossings, equivalence, macros, parasitics, corners, RTL, power,
gate-level simulation, constrained, exceptions, sdc, mutants and goals. IR
drop now meets 3% (2.91% on VDD, 2.96% on VSS), so that check failed only on
its stale pending row, which is removed. The record check failed because the
figures moved from route-4's; `runs/signoff.csv` has since been renewed from
full-1's layout with `signoff run --record`. Open are routing, DRC, LVS, slack, clocks and
electrical, each in `signoff/pending` with its figure. The own checks passed:
scan shift through all 16 chains, the four-state simulation, and the layout
figures (SLVT 1.57%, hold buffers 4.81% of cell area).

The flow met the clock up to global route: -1.4 ps setup and +4.6 ps hold
after the tree, and -21.0 ps (TNS -0.44 ns) and -2.9 ps hold after the repair
at global route, with no overflow. The detailed route then left 1,637
violations, 1,437 of them in the key window's side strips just above the row
(place-9), where 640 multiplexers sit under the read words that cross to the
key crossbar, and the extracted layout misses setup by 92.0 ps on the window
side flop's paths to the key register. On that layout the ECO stage's repair
meets setup (+0.001 ps) and hold (+0.86 ps) before its own route (eco-3),
which has not yet run: the stage now routes the design again from its guides,
about as long as the detailed-route stage. These figures come from the
records of commit 3c5cf46.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 1.125 GHz (888.8 ps) | -92.0 ps routed and extracted (TNS -30.3 ns, 1,233 endpoints); -21.0 ps at global route; ECO repair +0.001 ps before its route | full-1, eco-3 |
| Setup / hold uncertainty | 27 ps / 5 ps | in the constraints of both modes | sdc |
| Port budgets | 485 / 445 / 355 / 400 ps, register port 2 ns | in the constraints; sign-off passes sdc and constrained | full-1 |
| Hold | no negative slack at any corner | -2.1 ps at FF (3 endpoints), met at SS | full-1 |
| Max transition | 100 ps | 5,594 pins over at SS, worst 288.3 ps | full-1 |
| Clock at port registers | within 44.4 ps of the mean (sign-off) | 52.4 ps at SS (5 of 4,320 registers over), 54.2 ps at FF | full-1 |
| Clock-pin slew | 60 ps at TT (sign-off) | passes | full-1 |
| SLVT share | at most 25% of cells | 1.57% (1,356 of 86,320) | full-1 |
| Hold buffers | under 10% of cell area | 4.81% (6,536 cells, 563.4 of 11,719.1 um2) | full-1 |
| Outline | 1.6:1, 46% starting utilization | 216.43 x 135.54 um core (1.597), 220.75 x 139.86 um die, 45.9% at the start, 57.3% routed | full-1 |
| Pin edges, routing layers | as the plan gives them, M1 to M7 | floorplan check passes; sign-off routing finds no wire above M7 | full-1 |
| Routing, DRC, LVS | clean | 1,637 router violations, 113 DRC markers, 191 LVS shorts | full-1 |
| Static IR drop | at most 3% per rail, 4 mW per macro | 2.91% (VDD), 2.96% (VSS) | full-1 |
| Power | workload activity | 122.8 mW with 4 mW a macro | full-1 |
| Throughput | one packet every 12 cycles | 10.65 cycles per packet (bench workload) | bench |
| Extraction request to key | at most 5 cycles | 5 cycles; 6 only when the match unit breaks its rule (see the specification, section Pipeline) | bench |
| Writeback visible to an extraction | at most 4 cycles after acceptance | at the same edge | bench |
| Scan | 16 chains, clock gating | 16 chains of 671 to 672 flops with 2 lockup latches; shift simulation passes on the routed netlist | full-1 |
| Size | about 50,000 cells (estimate) | 58,837 cells synthesized at the 48-slot window, 86,320 after layout | full-1 |
| Bench | self-checking, mutants, coverage | bench, mutants, coverage and gate-level simulation pass | full-1 |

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
- Detailed routing takes 2 h 41 min with 14 threads and 36 GB for 11 passes
  (full-1), and leaves 1,637 violations, 1,437 of them in the key window's
  side strips just above the row, where 1,425 cells sit in strips 2.8 um tall
  under the read words that cross to the key crossbar. The strips were sized
  at three times their cells' area for placement (place-9); how much room
  the router needs there has not been tried. The mouths beside the metadata
  column, where route-4's violations were, are now clean.
- The stock repair at global route ends with an incremental route that did
  not end in two hours (route-3), and routing the whole design again after
  the repair undid it (grt-6). The flow's hook keeps the first route and
  routes only the repaired cells' nets again, which takes minutes (grt-11,
  grt-12). Setup lost 80 to 100 ps between the end of the setup repair and the
  incremental route after its legalization (grt-12), and 19.5 ps in full-1,
  where the repair's cells moved 6.9 um at most; which move costs it has not
  been traced.
  Hold repair on global-route parasitics moved at six seconds a move, so hold
  is repaired after the tree and in the ECO stage only.
- The key register paths swing by tens of picoseconds between placements and
  routes. After full-1's detailed route the worst setup path runs from the
  key window's side flop to the key register (-92.0 ps), 71 ps worse than at
  global route; the loss between the two routes has not been traced.
- The clock nets' guides from their own route are handed to the detailed
  router although the signal nets were routed without them, so the clock
  wires add demand that the global route did not see (41,743 um against
  1,425,083 um in grt-12). Full-1's detailed-routing violations lie in the
  key window's side strips, not along the tree, but no route without the
  clock guides was made to compare.
- The hand-off views (GDS, abstract LEF, netlist, a timing view at each
  corner, SPEF and both modes' SDC) were written from route-4 by the commands
  of `make handoff`, called directly; the target itself has not run, and no
  views were written from full-1.
- The ECO stage has repaired a routed layout of the current flow (eco-3) but
  its own detailed route has not run. Because the router's incremental mode
  was slower a pass than a route from scratch (eco-2), the stage routes the
  whole design again from its guides, which takes about as long as the
  detailed-route stage. `make signoff` runs it by default; full-1 was run
  with `ECO=0`.
- Repairs leave clock nets alone, so the inputs of the tree's leaf buffers
  stay over the 100 ps slew limit (clkbuf_leaf_27_clk_regs/A at 243.4 ps at
  FF in full-1). The tree's branch nets to those buffers need shorter wires
  or more buffers in the tree stage; not yet tried.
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
  the big gates' enables. After routing, 5 of the 4,320 port registers are
  over at SS (52.4 ps) and 27 at FF (54.2 ps), against 1,236 in route-4
  (full-1).
- Global routing clears its overflow only with 30% and 25% of reserve on M2
  and M3. It needed 12 extra iterations and 16.6 minutes in full-1 (16 and 14
  minutes in grt-12, 23 and 60 in grt-8), with the overflow above the
  metadata pair and over the key crossbar.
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
figures); it takes about five hours on 15 cores and 36 GB, most of it in
detailed routing, and about as long again for the ECO stage, which
`ECO=0` leaves out. `make handoff` writes the views for the top (GDS, abstract LEF,
netlist, a Liberty timing view at each corner, SPEF and both modes' SDC) into
`build/flow/handoff`.
