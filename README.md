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

![Placed layout, one colour per unit](runs/place/phv_file_placed.png)

Placed layout of run route-2 (commit 0281a0e): the bank row of eight
back-to-back pairs with each pair's slice logic held beside it (blue), the
metadata pair below it (green), the key crossbar (red) north of the row, and
the two pass-through stages in bands at the north-west and south-west edges
(grey).

## Status

The design is **not signed off**. The RTL was frozen at commit 808defc and
changed once since, at commit 4c99243, because the update-to-write stage
missed by 180 to 280 ps after placement: each slice now registers its update
byte picks beside its macro (design review row 16, run record
runs/place_5.rst). Cycle behaviour did not change, and the bench, mutants and
coverage pass as before.

The flow runs from synthesis through clock tree and global route on the
changed RTL (run route-2, commit 906f98b for its flow): placement with cell
padding and the pass-through stages held at their edges, a tree whose hold
repair is legalized before the last setup repair, and a global route with no
overflow. Timing is not met: -42.7 ps of setup and -31.0 ps of hold after the
tree, and -223.3 ps and -91.2 ps on global-route parasitics before any repair.
Detailed routing of that global route converges but slowly. Route-3 repeated
it (the same counts as route-2 pass for pass), reached 16 violations after its
25th pass, about six hours in, and one from its 30th pass on, which the router
keeps to its last (64th) pass. The last violations sit at the two mouths
between the bank row and the metadata column, where the slices' own wires
crowd the global route a third more than elsewhere below the row
(runs/route_3.rst). No routed database, GDS or whole sign-off run existed at
the time of this commit.

A repair on global-route parasitics takes setup to -30.3 ps and hold to
-19.6 ps for 1.2% more area, but the stock repair's last incremental route did
not end in two hours (grt-3). From commit 930658f the flow repairs in its own
hook and then routes the whole design again (grt-4: -22.9 ps of setup and
-20.1 ps of hold after the repair). Grt-4's second route failed with 82 units
of overflow left when the stock limit of 30 extra iterations stopped it while
still converging, so the hook now allows 60; that has not been run.

The checks that need no layout passed on the RTL of commit 4c99243, which is
unchanged since: lock (run again on commit 0d1272b), design, bench, coverage,
mutants and size, and the early run on route-2's placed database (sdc,
constrained, exceptions, placement). The figures below come from the runs
named in the table (runs/README.rst gives their commits).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 1.125 GHz (888.8 ps) | -102.6 ps placed before setup repair (functional paths); -42.7 ps after the tree's repair; -223.3 ps on global-route parasitics before repair; not yet routed | route-2 |
| Setup / hold uncertainty | 27 ps / 5 ps | in the constraints of both modes | sdc |
| Port budgets | 485 / 445 / 355 / 400 ps, register port 2 ns | in the constraints; `signoff --early` passes sdc and constrained | place-2 |
| Hold | no negative slack at the fast corner | -31.0 ps after the tree (macro write pins, left to the ECO stage); -91.2 ps on global-route parasitics | route-2 |
| Max transition | 100 ps | worst pin 201.6 ps on global-route parasitics (the stage report lists the worst five; the count was not read); not yet routed | route-2 |
| SLVT share | at most 25% of cells | 1.8% (1,594 of 89,266) at global route | route-2 |
| Hold buffers | under 10% of cell area | 5.1% of area added by hold repair after the tree | route-2 |
| Outline | 1.6:1, 46% starting utilization | 216.43 x 135.54 um core (1.597), 45.9% at the start, 54% after placement | route-2 |
| Pin edges, routing layers | as the plan gives them, M1 to M7 | floorplan check passes | route-2 |
| Global route | no overflow | 0 overflow, 1,476,710 um of wire | route-2 |
| Static IR drop | at most 3% per rail, 4 mW per macro | not analysed yet | open |
| Throughput | one packet every 12 cycles | 10.65 cycles per packet (bench workload) | bench |
| Extraction request to key | at most 5 cycles | 5 cycles; 6 only when the match unit breaks its rule (see the specification, section Pipeline) | bench |
| Writeback visible to an extraction | at most 4 cycles after acceptance | at the same edge | bench |
| Scan | 16 chains, clock gating | 16 chains of 671 to 672 flops with 2 lockup latches (route-2); shift simulation passed on the trial netlist, not yet run on route-2 | route-2, own checks |
| Size | about 50,000 cells (estimate) | 58,855 cells synthesized at the 48-slot window | route-2 |
| Bench | self-checking, mutants, coverage | 10 runs pass; mutants 30/30 and 20/20; 100% of 381 lines and 197 branches | bench |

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
- Detailed routing takes about four hours to reach 500 violations and six to
  reach 16, and its later passes use about two cores, because their violations
  gather at the two mouths beside the metadata column, where the middle
  slices' logic spills below the bank row. More global-route reserve there
  (grt-5) only overflowed, so the placement must leave room at the mouths;
  that needs a new placement and has not been tried.
- The stock repair at global route ends with an incremental route that did
  not end in two hours; the flow's own hook routes the whole design again
  instead, and has not yet been seen to finish (grt-4 stopped at the stock
  30 extra iterations with 82 units of overflow).
- The hand-off views (`make handoff`: GDS, abstract LEF, netlist, a timing
  view at each corner, SPEF and both modes' SDC) and the ECO stage have not
  been run, since no routed database exists.
- Global routing clears its overflow only with 30% and 25% of reserve on M2
  and M3, and needs 18 extra iterations and 30 minutes for it; the overflow
  sits over the key crossbar and around the metadata column.
- `phv_bank_slice` and `phv_meta_slice` repeat their lane-merge instance and
  write port (about 12 lines). They are kept as two modules because the
  macros differ in address width and the metadata slice's arrival writes
  carry a mask.
- CI takes about 50 minutes (global placement alone about 20), over the 20
  minutes aimed at.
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
