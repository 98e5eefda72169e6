# Clock nets routed alone, run by route.tcl in an OpenROAD process of its own

set ::clock_nets_alone 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] route.tcl]

set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    grt::add_net_to_route $net
    incr clock_nets
  }
}
utl::info FLW 881 "Routing the $clock_nets clock nets alone."
global_route -verbose
write_guides $::env(RESULTS_DIR)/clock.guide

# The writer adds the corner's name to each file
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/clock.spef
report_clock_skew -setup
report_clock_skew -hold
