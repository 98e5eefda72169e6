# Abstract and netlist of the routed block, run through ORFS's 'make run'

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/phv_file.lef
write_verilog $::env(HANDOFF_DIR)/phv_file.v
