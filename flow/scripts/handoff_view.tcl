# Timing view of the routed block at one corner, run through ORFS's 'make run' with CORNERS set to it

# A session holds one corner only: with both loaded, the fast view takes the slow clock-to-output.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 871 "The timing view needs exactly one corner in CORNERS, not '$::env(CORNERS)'."
}
set corner $::env(CORNERS)

# The constraints come without driving cells and derates (flow/flow.mk). A driving cell on the clock
# port would be counted into every arc of the model, and the top applies its own derates.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb handoff_func.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model counts source latency into its arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name phv_file_$corner $::env(HANDOFF_DIR)/phv_file_$corner.lib
