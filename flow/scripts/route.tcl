# Global routing setup

# Routing layers
# The key crossbar at the north centre overflows horizontally with the platform's 25 % reserve on every
# layer. M4 to M7 have few pin shapes in the way, so their reserve is cut, and M2 and M3, where the
# detailed router does most of its pin access, keep the stock 25 %. With the slices held beside their
# macros, vertical demand peaks over the top edge of the bank row between pairs 4 and 6, where only
# M5 and M7 run over the macros, and at a 10 % reserve 261 gcells still overflowed after ten extra
# iterations, so the reserve above M3 is 5 %.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.05

# Clock nets
# Incremental global routing during repair stopped with GRT-0183 (heap underflow) on a clock trunk
# net that carried a non-default rule, so every clock net is routed with the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
