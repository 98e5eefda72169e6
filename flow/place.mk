# Placement settings for phv_file, included by flow/config.mk

# Placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/regions.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Routability mode
# The placer's congestion estimate (top 0.5% and 1% of its routing map) fell from 1.38 to 1.28 in
# the first inflation round and then stayed between 1.24 and 1.28 for 12 more rounds against the
# tool's target of 1.01, each round reverting to the same snapshot, about 1,000 iterations or 4
# minutes in all. What is left is the key crossbar's own wire demand at the north centre, which
# inflating cells does not move and the global router clears with the reserves of route.tcl, so
# the mode stops at 1.30 (two or three rounds in run place-6).
# Most of the rest of global placement is its timing-driven passes (10 and 2 to 3 minutes at four
# threads in place-6, mostly the first repair of the unbuffered netlist). They stay, because
# without them the key crossbar missed by 298 ps after placement.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 1.30

# Step size
# Global placement diverged near its end in full-2 and full-4 (GPL-0324), when the regions reached
# their overflow target one after another and the rest of the block's wire grew by a fifth in 10 to
# 20 iterations. It then went back to its snapshot of least wire: full-2 to overflow 0.116, full-4 to
# 0.194, which legalization spread over 98,850 um of displacement (41,717 um in full-2), and full-4's
# global route ended with 109 overflowed gcells. With the step coefficient's upper bound at 1.03 in
# place of the flow's 1.05 the same netlist converged to overflow 0.0985 at iteration 779 without a
# divergence, and legalization moved cells 34,403 um in all (trial gp-a).
export MAX_PLACE_STEP_COEF = 1.03

# Padding
# The first detailed route ended its first pass with 99,007 violations, most of them end-of-line
# keep-outs and shorts on M2 between the pin accesses of abutting cells, so every cell keeps one
# site free at either side in legalization, and two in global placement.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# The improvement pass after legalization ignores the padding: with it, 21 cells failed the
# placement check (DPL-0033), so it is left out.
export ENABLE_DPO = 0
