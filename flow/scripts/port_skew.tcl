# Port register clock arrivals and clock-pin slew after the tree, sourced by post_cts.tcl

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc pin_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [center [$iterm getInst]]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# The detailed placer keeps a cell out of every region whose group it is not in, so a tree buffer
# placed for a cell of a region joins that cell's group. Otherwise legalization puts it back
# outside, up to 25 um from the gate or registers it was placed for. A buffer over a macro stays
# out of the group, because the placer then could not place the macro (DPL-0017).
proc join_group {inst reference} {
  set group [$reference getGroup]
  if {$group eq "NULL" || [$inst getGroup] ne "NULL"} {
    return
  }
  lassign [center $inst] x y
  foreach macro [[ord::get_db_block] getInsts] {
    if {[[$macro getMaster] isBlock]} {
      set box [$macro getBBox]
      if {$x >= [$box xMin] / double($::dbu) && $x <= [$box xMax] / double($::dbu) &&
          $y >= [$box yMin] / double($::dbu) && $y <= [$box yMax] / double($::dbu)} {
        return
      }
    }
  }
  $group addInst $inst
}

proc clock_gate {master} {
  return [string match ICG* [$master getName]]
}

# Output and input of a tree cell: a buffer, or a clock gate
proc tree_output {inst} {
  return [$inst findITerm [expr {[clock_gate [$inst getMaster]] ? "GCLK" : "Y"}]]
}

proc tree_input {inst} {
  return [$inst findITerm [expr {[clock_gate [$inst getMaster]] ? "CLK" : "A"}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Gated root buffers beside their gates
# CTS puts the first buffer of each gated tree at the centre of that tree, up to 40 um from the
# gate. An ICGx1 driving that wire had 127 ps of slew at SS and took 78 ps, against about 35 ps
# beside its buffer, and the registers behind it came late by the difference.
set moved 0
foreach inst [$block getInsts] {
  if {![clock_gate [$inst getMaster]]} {
    continue
  }
  set net [[tree_output $inst] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [sinks $net]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  lassign [center $inst] x y
  lassign [center $buffer] buffer_x buffer_y
  if {abs($x - $buffer_x) + abs($y - $buffer_y) < 5.0} {
    continue
  }
  set box [$inst getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  join_group $buffer $inst
  incr moved
}
utl::info FLW 832 "Moved $moved gated root buffers beside their clock gates."
estimate_parasitics -placement

# Tree cells on clk
# Every buffer and clock gate reached from the clock port, with the nets each one drives.
proc tree_cells {} {
  set found {}
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  set nets [list $port_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [sinks $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![clock_gate $master] && ![string match BUF* [$master getName]]} {
        continue
      }
      set output [[tree_output $inst] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend found $inst
      lappend nets $output
    }
  }
  return $found
}

proc register_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![clock_gate $master] && ![string match BUF* [$master getName]] && ![$master isBlock]}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Leaf buffers onto their registers
# Leaf buffers stood up to 90 um from their registers (the profile tables' leaves were legalized
# beside the metadata pair), which gave 60 to 93 ps of slew at TT. Each leaf is moved to the
# median of its registers, so that the long wire is its input, which carries one pin.
set moved 0
foreach inst [tree_cells] {
  if {[clock_gate [$inst getMaster]]} {
    continue
  }
  set loads [sinks [[tree_output $inst] getNet]]
  set xs {}
  set ys {}
  foreach iterm $loads {
    if {![register_sink $iterm]} {
      set xs {}
      break
    }
    lassign [pin_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    continue
  }
  set x [median $xs]
  set y [median $ys]
  lassign [center $inst] leaf_x leaf_y
  if {abs($x - $leaf_x) + abs($y - $leaf_y) < 10.0} {
    continue
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  join_group $inst [[lindex $loads [lsearch -exact $xs [median $xs]]] getInst]
  incr moved
}
utl::info FLW 833 "Moved $moved leaf buffers onto their registers."
estimate_parasitics -placement

# Registers far from their tree buffer
# Some leaves of the update's gated tree and one branch net of the register tree still reach
# registers 70 to 140 um away. Each group of such registers gets a copy of its buffer beside
# it, fed from the same net as the original, so it stays on the same level of the tree.
set reach 30.0
set group_diameter 20.0
set copies 0
foreach inst [tree_cells] {
  if {[clock_gate [$inst getMaster]]} {
    continue
  }
  lassign [center $inst] buffer_x buffer_y
  set far {}
  foreach iterm [sinks [[tree_output $inst] getNet]] {
    lassign [pin_center $iterm] x y
    if {[register_sink $iterm] && abs($x - $buffer_x) + abs($y - $buffer_y) > $reach} {
      lappend far [list $iterm $x $y]
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_diameter} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set x [median [lmap entry $group {lindex $entry 1}]]
    set y [median [lmap entry $group {lindex $entry 2}]]
    set copy [odb::dbInst_create $block [$inst getMaster] clock_split_buffer_$copies]
    set output [odb::dbNet_create $block clock_split_$copies]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[tree_input $inst] getNet]
    [$copy findITerm Y] connect $output
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
    }
    $copy setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $copy setPlacementStatus PLACED
    join_group $copy [$seed getInst]
    incr copies
  }
}
utl::info FLW 834 "Added $copies tree buffers beside registers that were over $reach um from theirs."
estimate_parasitics -placement
