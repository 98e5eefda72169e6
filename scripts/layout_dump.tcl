# Dumps the placed or routed database as boxes per unit for scripts/layout_picture.py (ODB, DUMP)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(DUMP) w]
proc box {b} { return "[$b xMin] [$b yMin] [$b xMax] [$b yMax]" }
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set m [$inst getMaster]
  set name [$m getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  if {[$m getType] eq "BLOCK"} { set kind macro } \
  elseif {[string match TAPCELL* $name]} { set kind tap } \
  elseif {[string match *DFF* $name] || [string match SDF* $name] || [string match DLL* $name]} { set kind flop } \
  elseif {[string match BUF* $name] || [string match INV* $name]} { set kind buffer } \
  else { set kind logic }
  set unit [lindex [split [$inst getName] /] 0]
  regsub {\\?\[\d+\\?\]} $unit {} unit
  if {[llength [split [$inst getName] /]] == 1} { set unit top }
  puts $out "$kind [box [$inst getBBox]] [$inst getOrient] $unit"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach b [$bpin getBoxes] { puts $out "pin [box $b]" }
  }
}
foreach blk [$block getBlockages] { puts $out "blockage [box [$blk getBBox]]" }
close $out
