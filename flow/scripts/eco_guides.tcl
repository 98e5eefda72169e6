# Guides for the nets that the ECO routes again, run by eco.tcl in an OpenROAD process of its own

read_db $::env(ECO_PLACED_DB)
set block [ord::get_db_block]

# With detailed wires in the database, the global router counts every wire shape as a blockage and
# routes the changed nets through a full grid, which ran over an hour in eco-1. The wires are
# dropped in this process only, so those nets are routed alone, blind to the others' congestion.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set ::clock_nets_alone 1
source [file join [file dirname [info script]] route.tcl]

set names [split [string trim [read [open $::env(ECO_NETS)]]] "\n"]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 871 "Net $name of the ECO's list is not in the database."
  }
  grt::add_net_to_route $net
}
utl::info FLW 872 "Routing the ECO's [llength $names] nets alone."
global_route -verbose -allow_congestion
write_guides $::env(ECO_GUIDES)
