# Global routing setup

# Routing layers
# The key crossbar at the north centre overflows horizontally with the platform's 25 % reserve on every
# layer. M4 to M7 have few pin shapes in the way, so their reserve is cut, and M2 and M3, where the
# detailed router does most of its pin access, keep the stock 25 %. With the slices held beside their
# macros, vertical demand peaks over the top edge of the bank row between pairs 4 and 6, where only
# M5 and M7 run over the macros, and at a 10 % reserve 261 gcells still overflowed after ten extra
# iterations, so the reserve above M3 is 5 %.
#
# The first detailed-routing pass then ended with 99,007 violations, most of them on M2 (24,786
# end-of-line keep-out, 11,457 shorts) and fewer on M3 and M4, while M5 to M7 were 26 to 41 % used,
# so M2 and M3 keep more room for pin access and the global router moves wires up. At 50 % and 40 %
# the overflow was still 1,290 after five extra iterations and fell slowly (route-2), while 30 % and
# 25 % cleared it after 18.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.05

# Clock nets
# Incremental global routing during repair stopped with GRT-0183 (heap underflow) on a clock trunk
# net that carried a non-default rule, so every clock net is routed with the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Clock nets alone
# In a full route the clock nets take their share of the congestion over the bank row and above the
# metadata pair, and the router detoured the tree's top nets round it: grt-8 stretched the trunk from
# about 95 um of Steiner wire to about 330 um (938 ps of skew), and grt-10 did the same with the clock
# held to M6 and M7. The router cannot keep a net's route through its rip-up rounds, so the clock nets
# are routed alone in a process of their own. global_route_repair.tcl times the full route with
# the clock nets' parasitics from that route and hands their guides to the detailed router.
if {![info exists ::clock_nets_alone]} {
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] clock_route.tcl] >@ stdout 2>@ stderr
}
