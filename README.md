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

Placed layout of run place-4 (RTL 808defc, scripts a115770): the bank row of
eight back-to-back pairs with each pair's slice logic held beside it (blue),
the metadata pair below it (green), the key crossbar (red) north of the row.

## Status

The design is **not signed off**. The RTL is frozen at commit 808defc. The
flow runs from synthesis through placement (with a region for each bank pair,
reproduced exactly by CI), clock tree and global route. The first global-route
repair stopped with a router error after 97 minutes (runs/cts_grt_1.rst), so
the second run (grt-2, commit 3164d43) routes globally without repair and
leaves timing and slew to the ECO stage after detailed routing. Its global
route has no overflow, with setup at -249.8 ps and hold at -115.2 ps on
global-route parasitics before any repair. Its detailed routing did not converge within the session: the first pass
ended with 99,007 violations (most of them on M2), and the second was at
91,183 after 17 minutes when it was stopped (runs/grt_2.rst). A third run,
with more M2 and M3 reserve, a slew repair after hold repair and the lane
merge flattened in synthesis (2,615 fewer cells), was started from the
floorplan. Detailed routing, the ECO, GDS and the whole sign-off run are the
open work. The figures come from the runs named in the table
(runs/README.rst gives their commits).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 1.125 GHz (888.8 ps) | -201 ps placed with ideal clocks before setup repair; +0.1 ps after the tree's repair, -91.4 ps after its legalization; -249.8 ps at global route before repair; not routed | place-4, cts-1, grt-2 |
| Setup / hold uncertainty | 27 ps / 5 ps | in the constraints of both modes | sdc |
| Port budgets | 485 / 445 / 355 / 400 ps, register port 2 ns | in the constraints; `signoff --early` passes sdc and constrained | place-2 |
| Max transition | 100 ps | 1,765 pins over the limit after the tree (SS, placement parasitics), worst 248 ps; left to the ECO stage | cts-1 |
| SLVT share | at most 25% of cells | 0.5% (446 of 86,835) after the tree (trial copy of place-4) | cts-1 |
| Hold buffers | under 10% of cell area | 8.0% after the tree (trial copy of place-4, placement parasitics) | cts-1 |
| Outline | 1.6:1, 46% starting utilization | 217.94 x 136.62 um core (1.595), 45.7% | place-4 |
| Pin edges, routing layers | as the plan gives them, M1 to M7 | floorplan check passes | place-4 |
| Static IR drop | at most 3% per rail, 4 mW per macro | not analysed | open |
| Throughput | one packet every 12 cycles | 10.65 cycles per packet (bench workload) | bench |
| Extraction request to key | at most 5 cycles | 5 cycles; 6 only when the match unit breaks its rule (see the specification, section Pipeline) | bench |
| Writeback visible to an extraction | at most 4 cycles after acceptance | at the same edge | bench |
| Scan | 16 chains, clock gating | 16 chains of 595 to 596 flops (place-4); shift simulation passes on the trial netlist | place-4, own checks |
| Size | about 50,000 cells (estimate) | 63,481 cells synthesized at the 48-slot window | place-4 |
| Bench | self-checking, mutants, coverage | 10 runs pass; mutants 29/30 and 20/20; 100% lines and branches | bench |

Open items are listed in `signoff/pending`. Known weaknesses:

- The five-cycle key latency holds only while the match unit keeps one rule
  (no update for a context in the cycle right after an extraction of that
  context). The requirements do not state this rule, and it must be agreed
  with the match unit's owners (specification, section Pipeline).
- With a match unit that offers extractions at exactly two cycles in three, a
  scratch test measured 14.0 cycles per packet with the departure override
  after two refused cycles (12.4 with the override after eight). The bench's
  workload, which offers extractions as the lookups allow, measures 10.65.
- One mutant survives: in `phv_lane_merge`, a lane match forced to 1 in the
  data select only changes write-data bytes whose mask is low, which the
  macros ignore. No test at the ports can see it, and it is not proved
  equivalent by the sign-off command.
- The lane merge is a module of its own and, with hierarchical synthesis, no
  longer merges with the slice's write multiplexer; synthesis grew by about
  3,200 cells.
- Make restarts flow stages by file dates, so a fresh checkout rebuilds every
  stage, and a change to `flow/config.mk` restarts the flow at the floorplan.
- CI takes 49 minutes (global placement alone 17.5), over the 20 minutes
  aimed at. Its placement of commit 3164d43 equalled place-4 exactly.
- Global routing needs 19 extra iterations to clear its overflow at the top
  edge of the bank row, and the wire length is 27% above the trial's.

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
figures).
