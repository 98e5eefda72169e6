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

Routed layout of run eco-10 (RTL of commit 5c008dd, flow of commit ef04a9d):
the bank row of eight back-to-back pairs with each pair's slice logic beside
it (blue), the metadata pair below it (green), the key crossbar (red) at the
north, the departure logic (orange) between the crossbar and the row and in
a band at the east edge, the arrival buffer (brown) and the profiles
(purple) in the south, and the two pass-through stages in bands at the
north-west and south-west edges (grey).

## Status

The design is **not signed off**. The best routed layout is run eco-10's
(RTL of commit 5c008dd, unchanged since; flow of commit ef04a9d): full-5's
placement, tree and detailed route (runs/full_5.rst), the ECO stage
(runs/eco_9.rst), which is on by default, and the step that mends the ECO
route's last marker (runs/eco_10.rst). Every layout figure in the table
below comes from eco-10 unless the table says otherwise, and `make signoff`
on the current commit builds the same layout; `runs/signoff.csv` holds
eco-10's figures.

Eco-10's sign-off (SIGNOFF OPEN) passes routing, LVS, DRC, hold at every
corner and the port-register skew, and the own spacing check finds no gap.
What is open: setup at SS (-41.9 ps, 82 endpoints, 0.69 ns in all, on the
key window's side register and the key register), 618 pins over the 100 ps
transition limit at SS, the key latency, and the B0 stepping. Without the ECO stage
(`ECO=0`, full-5) the router is clean, but setup reads -45.8 ps on 671
endpoints, hold misses by 8.0 ps at FF and 895 pins are over the limit.

After the ECO route the flow mends the router's markers that the route
left (`flow/scripts/eco_drc.tcl`, step `5_5_eco_drc`): the signal nets of a
marker between signal nets are routed again alone, and where a marker lies
between a supply shape and a signal net, the gap grown by the layer's spacing
is blocked while the signal net is routed again, and the blockage is removed.
An own check measures M1 to M3 spacing at every edge over the whole streamed
layout (`make metal-spacing`, runs/own_checks.rst), since sign-off's `drc`
reads a draw of the die's windows and its deck reports no gap under 18 nm
between a short edge, such as a via pad's side, and a long one
(`signoff/pending`, a 'tool:' row). The ECO route leaves one such gap, a VSS
pad of the M2-to-M5 via stack 15 nm from a signal wire on M3 at (111.41,
98.28) um, which the check reports on the unmended layout; the step clears it
(run eco-10, runs/eco_10.rst), and sign-off's routing check and the own check
then find none.

What changed since full-2r, the previous best layout:

- Global placement diverged at its end in every earlier run and went back to
  an earlier snapshot, which legalization spread into clumps (full-4: 109
  overflowed gcells in global route). With the placer's step coefficient
  bounded at 1.03 it converges (trial placements gp-a to gp-c), and full-5's
  global route had no overflow.
- The router runs until it is clean: no violation after 22 passes (75 min at
  14 threads) in full-5, against 15 left after 11 passes in full-2.
- The global route's repair times wires with capacitance fitted to the
  extraction (route-loss-1), and full-5 lost 18 ps of setup between global
  route and extraction, against 63.5 ps in full-2.
- Slew repair aims at 80 ps from the tree stage's last repair on and at 90 ps
  at global route; the output registers of the request and update groups sit
  under their pins; a late port register with no earlier tree tap near it
  gets a clock buffer of its own; the clock gates form tree clusters of 2.
- RTL, each for a requirement that the design missed (design review rows 18,
  19, 26 and 28): the gate enables of the update register, the slices' byte
  picks and the extraction stage come from flops; the departure override
  drops `ext_ready` only in a cycle in which an extraction is accepted and
  the arrival override drops `upd_ready` only when an update is accepted
  (12.00 cycles per packet with extractions offered in two cycles of three,
  the required rate with no margin); the core resets one edge after the port
  flops.

The key latency is still 6 cycles in one case (an update of a context one
edge after an extraction of it), which the requirements do not allow. The
run that shows it stands apart from the sign-off bench (`make key-latency`),
because sign-off's mutants need every bench run to pass, and it is listed in
`signoff/pending`.

The ECO stage times the nets that it adds or changes with estimated wires
beside the other nets' extraction. On full-2r its own
extraction after the route read within 1 ps of sign-off (eco-7, -34.5 ps
against -82.3 ps before it), but its route, which kept the unchanged nets'
wires, left 603 violations; on full-5's route the same kind of route fell
only to 1,013 violations in 10 passes. The stage's route now routes every
net again: routed with the clock nets too (run eco-8, runs/eco_8.rst) it was
clean after 22 passes, but the clock nets' new wires came from guides of a
route shared with the signal nets and moved the tree's arrivals (-79.3 ps of
setup and -65.2 ps of hold on the stage's own extraction), so the route now
keeps the clock nets' wires and routes every signal net again. Eco-9 took
that route on eco-8's repaired database: 70 minutes, one
violation left, and sign-off figures better than full-5's in every class but
the slew counts at TT and FF and that violation, so the stage is on by
default.

The B0 stepping's stage (`make b0-repair`, then `make b0-eco` and `make
signoff-b0`, runs/b0_1.rst) runs on the same ECO script with B0's own
constraints. It has been run only on full-2r, where it needed 6.66% new
instances against the 3% allowed, most of them slew buffers. Eco-9 still
has 8,984 pins between 80 and 100 ps at SS (`make b0-room`), so A0 does not
yet leave B0 the room, and B0 is not signed off either.

The figures below come from run eco-10 unless the last column names another run, or from the bench on the current commit's RTL. Eco-10 rebuilt eco-9's layout and mended its one router marker; every other figure is the same as eco-9's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 1.125 GHz (888.8 ps) | -41.9 ps routed and extracted (TNS -0.69 ns, 82 of 24,295 endpoints), key window side register to key register; -45.8 ps (TNS -8.11 ns) without the ECO stage | eco-10, full-5 |
| Setup / hold uncertainty | 27 ps / 5 ps | in the constraints of both modes | sdc |
| Port budgets | 485 / 445 / 355 / 400 ps, register port 2 ns | in the constraints; sign-off passes sdc and constrained | eco-10 |
| Hold | no negative slack at any corner | met, +3.0 ps at FF, +8.9 ps at TT | eco-10 |
| Max transition | 100 ps | 618 pins over at SS (230 TT, 168 FF), worst 365.2 ps | eco-10 |
| Clock at port registers | within 44.4 ps of the mean (sign-off) | 40.87 ps at SS, passes | eco-10 |
| Clock-pin slew | 60 ps at TT (sign-off) | 45.7 ps | eco-10 |
| SLVT share | at most 25% of cells | 3.79% (3,442 of 90,899) | eco-10 |
| Hold buffers | under 10% of cell area | 4.64% (6,585 cells, 569.6 of 12,269.0 um2) | eco-10 |
| Outline | 1.6:1, 46% starting utilization, die at most 31,500 um2 | 216.54 x 135.54 um core (1.598), 220.86 x 139.86 um die (30,889 um2), 59.2% routed | eco-10 |
| Pin edges, routing layers | as the plan gives them, M1 to M7 | floorplan check passes | eco-9 |
| Routing, DRC, LVS | clean | no router violation; DRC passes (on sign-off's draw of 65 of 322 windows); LVS passes; no M1 to M3 gap under 18 nm over the whole die (own check) | eco-10 |
| Static IR drop | at most 3% per rail, 4 mW per macro | 2.76% at worst | eco-10 |
| Power | workload activity | 132.8 mW with 4 mW a macro | eco-10 |
| Throughput | one packet every 12 cycles | 10.31 cycles per packet (bench workload); 12.00 with extractions offered in two cycles of three by a match unit that offers a refused extraction again in its next cycle | bench, RTL of the current commit |
| Extraction request to key | at most 5 cycles | 5 cycles; 6 for an extraction accepted with an update of its context one edge after an extraction of that context (138 of 968 keys in that run) | bench, make key-latency |
| Writeback visible to an extraction | at most 4 cycles after acceptance | at the same edge | bench |
| Scan | 16 chains, clock gating | 16 chains of 671 to 672 flops with 2 lockup latches; shift simulation passes on the routed netlist | eco-10 |
| Size | about 50,000 cells (estimate) | 90,899 cells after layout | eco-10 |
| Bench | self-checking, mutants, coverage | bench, mutants, coverage and gate-level simulation pass | eco-10 |

Open items are listed in `signoff/pending`. Known weaknesses:

- The five-cycle key latency holds only while the match unit sends no update
  for a context in the cycle right after an extraction of that context. A
  merge of the update into the held extraction's word measured 347 um2 of
  cells in the read registers and 890 um2 at the key, against about 270 um2
  left in the outline, and the stall cycle's refused requests would need a
  second update register besides (`make key-latency` fails).
- With extractions offered in two cycles of three, the design sits exactly
  at the required 12 cycles per packet, so any later cost in the bank
  arbitration fails the paced run.
- One mutant of the core reset's extra flop survives (the core leaving reset
  one edge late while the readies rise on time); no port shows a difference
  that the specification pins.
- The mutant that survived in `phv_lane_merge` before commit 4c99243 (a lane
  match forced to 1, seen only in write-data bytes whose mask is low) belongs
  to a structure that no longer exists. The mutants drawn for the new lane
  merge were all caught (30 of 30, 20 of 20).
- Registering the byte picks in each slice made the paths from those flops to
  the macros' write pins short, so the macros' 50 ps hold time needs delay
  cells there. Hold repair after the tree keeps 50 ps of setup slack.
  Without the ECO stage hold misses by 8.0 ps at FF on 9 header inputs
  (full-5); with it, it is met by 3.0 ps (eco-9).
- The tree stage's second hold repair and its legalization cost 31 to 38 ps
  of setup on the macros' write data (full-4, trial s12-1).
- The detailed route (75 min at 14 threads, 36.9 GB at its peak in full-5)
  needs the machine alone. The ECO stage's route was killed for memory twice
  when other runs had been started beside it (full-2, and beside full-5's
  sign-off).
- Setup is lost between the global and the detailed route: full-2's worst
  path, from the key window's select register to the key register, went from
  -18.8 ps at global route to -82.3 ps extracted (full-1: 71 ps). Its cause
  was the platform's wire capacitance, 13% below the extraction (20% in the
  crossbar), and the global route's repair now uses capacitance fitted to
  full-2r's extraction (route-loss-1). Full-5 lost 18 ps (-27.9 to -45.8 ps),
  on the same select paths, whose buffer tree after the register is nine
  buffers deep.
- On full-2r's layout the ECO stage's worst path stayed on the enable of one
  copy of the update's clock gate, reached from the `upd_valid` pin (eco-7).
  The RTL now drives that enable from a flop, and it is not among full-5's
  worst paths.
- The ECO stage's repair scales its estimate of the new nets' wire
  capacitance by 1.45, a ratio taken from one earlier run (eco-6), and new
  misses of about -33 ps appeared after its route on long byte-pick nets.
- The stock repair at global route ends with an incremental route that did
  not end in two hours (route-3), and routing the whole design again after
  the repair undid it (grt-6). The flow's hook keeps the first route and
  routes only the repaired cells' nets again, which takes minutes (grt-11,
  grt-12). Hold repair on global-route parasitics moved at six seconds a
  move, so hold is repaired after the tree and in the ECO stage only.
- The clock nets' guides from their own route are handed to the detailed
  router although the signal nets were routed without them, so the clock
  wires add demand that the global route did not see (41,743 um against
  1,425,083 um in grt-12). No route without the clock guides was made to
  compare.
- The global placer holds a placement group only to its region's bounding
  box, so 356 of the key window's 1,283 side cells lie between its eight
  strips (full-2). The floorplan check counts them and passes.
- Slew is over 100 ps on 618 pins at SS in eco-9 (895 in full-5 without
  the ECO stage, 3,454 in full-2r), the worst on a wire buffer of the global
  route's repair and the arrival buffer's clock-gate scan enables. The ECO
  stage's repair saw 111 on its view, but its route of every signal net
  replaces the extraction that the repair timed. The tree's own inputs
  pass at TT (45.8 ps in full-5). The tree stage's slew repair aims at 80 ps,
  and still 11,975 pins lie between 80 and 100 ps at SS after the route.
- Sign-off adds the power given for a macro to what the macro's Liberty view
  states (6.2 mW at the workload's activity for these fake macros). Sign-off
  therefore reads the macros' timing from copies of the kit's views without
  their power groups (`make macro-views`, `scripts/macro_power_views.py`), so
  that each macro counts the specification's 4 mW alone.
- Sign-off holds every register on a port path within 44.4 ps of the mean
  clock arrival. The tree builder gives each clock gate a deep tree of its
  own, and several gates clock registers all over the core (each beat entry
  of the arrival buffer 552 registers), so the tree stage aligns the port
  registers afterwards (`flow/scripts/port_skew.tcl`). That costs setup at
  the big gates' enables. A late port register with no earlier tap within
  40 um gets a clock buffer of its own (`departure/out_valid` and `out_sop`,
  57.9 ps in full-2r). After full-5's route, 3 of the 4,324 port registers
  are over at SS by up to 0.43 ps, key table registers in the north output
  band, which the tree stage had aligned within its 20 ps window; after the
  ECO stage (eco-9) the skew is 40.87 ps and passes.
- Global routing clears its overflow only with 30% and 25% of reserve on M2
  and M3. The first route took 3 minutes in full-2; the step with its repair
  19 minutes in full-5.
- Global placement that converges has more wire than full-2's placement,
  which stopped early on a divergence: 968,763 against 869,626 um after
  detailed placement, and 1,354,130 against 1,211,611 um of global route
  (gp-a, full-5). The bank slices' and the crossbar's cells sit a little
  wider; this was not traced further.
- `phv_bank_slice` and `phv_meta_slice` repeat their lane-merge instance and
  write port (about 12 lines). They are kept as two modules because the
  macros differ in address width and the metadata slice's arrival writes
  carry a mask.
- CI took 16 min 8 s in a clean clone with an empty home folder on this
  machine, beside a sign-off DRC run (commit 541a183), 15 min 10 s beside a
  detailed route (commit 512af98), and about 30 minutes on
  the earlier one (1,783 s in run ci-1,
  runs/ci_1.rst), where global placement took 16.5 minutes of it. Its first
  timing-driven repair slows to about a second a net on the departure mux and
  key crossbar cells, whose selects drive 544 to 641 pins once the
  synthesized buffers are removed. Without timing-driven placement the key
  crossbar missed by 298 ps.
- The mending step after the ECO route blocks a gap only where a supply
  shape is one side of it; a marker between two signal nets gets a plain
  route of its nets alone, which the flow's gcd design cleared but this
  design has not needed. The step's router reads the whole die in its first
  two passes (about 17 minutes and 36.5 GB). B0's flow (`flow/b0.mk`) does not
  run the step.
- The own spacing check judges only the 18 nm minimum of M1 to M3; the
  larger spacings that the kit's classes for short edges ask for (25, 27 and
  31 nm) are left to the router's end-of-line rules and are not measured.
- Flow stages restart on a change to the content of their inputs (checksums
  in `build/flow/stamps`), not on file dates. A stamp that is created for the
  first time is dated back, so an old build folder is taken as up to date.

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
- KLayout's Python module, for the layout spacing check (`$PYTHON_EXE`; `.ci/run` installs it from PyPI where the Python has none)
- rumur (Debian package), for `make model` only

## Test

    make ci

This runs `signoff run signoff/phv_file.toml --only lock,design,bench,mutants,coverage`
beside the flow through placement, then the floorplan check and
`signoff run --early` on the placed database, and the layout spacing check's
self-test on small layouts. `make model` runs the ordering
models (outside CI). `make signoff` builds the layout to GDS, with the ECO stage, and runs the
whole sign-off and the own checks (scan shift, four-state simulation, layout
figures, the key latency run, the hold endpoints and slew pins that the
B0 stepping's limits would add, and M1 to M3 spacing over the whole layout); from the floorplan on it took 2 hours 30
minutes on 15 cores in full-5, with 37 GB at the detailed route's peak,
half of it in the detailed route, without the ECO stage (`ECO=0`). The ECO
stage adds about 80 minutes: its repair took 10 minutes on full-5 and its
route of every signal net 70 minutes at 14 threads (eco-9), and the step that
mends its last marker 24 minutes (eco-10, on a machine on which the same
ECO route took 84 minutes). `make handoff` writes the views for the top (GDS, abstract LEF,
netlist, a Liberty timing view at SS, TT and FF, SPEF and both modes' SDC)
into `build/flow/handoff/A0`, and `make handoff-check` reads them back
(doc/integration.rst).
