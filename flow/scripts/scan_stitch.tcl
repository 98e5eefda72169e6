# Scan chains by location

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock root of a net, traced back through buffers, inverters and clock gates
set ::clock_roots [dict create]
proc clock_root {net} {
  set seen $net
  set root ""
  while {$net ne "NULL"} {
    if {[dict exists $::clock_roots $net]} {
      return [dict get $::clock_roots $net]
    }
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set inst [net_driver $net]
    if {$inst eq ""} {
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  dict set ::clock_roots $seen $root
  return $root
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops with their domain and place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    utl::error FLW 841 "No clock port found for [$inst getName]."
  }
  lappend flops [list $inst $domain {*}[centre $inst]]
}
set domains [lsort -unique [lmap flop $flops {lindex $flop 1}]]
utl::info FLW 842 "[llength $flops] scan flops in clock domains $domains."

# A chain segment must not end on a synchronizer's first stage: a flop in a phv_sync
# instance, or one whose D comes straight from a flop of another domain.
proc driver_flop {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc may_end_segment {flop} {
  lassign $flop inst domain
  if {[string match -nocase *sync* [$inst getName]]} {
    return 0
  }
  set source [driver_flop [[$inst findITerm D] getNet]]
  if {$source ne "" && [clock_root [[$source findITerm CLK] getNet]] ne $domain} {
    return 0
  }
  return 1
}

proc end_segment {segment chain} {
  for {set k [expr {[llength $segment] - 1}]} {$k >= 0} {incr k -1} {
    if {[may_end_segment [lindex $segment $k]]} {
      return [concat [lreplace $segment $k $k] [list [lindex $segment $k]]]
    }
  }
  utl::error FLW 843 "Chain $chain has no flop that may end a segment of [llength $segment]\
    ([join [lmap flop [lrange $segment 0 3] {[lindex $flop 0] getName}] {, }])."
}

# North up the west half of a strip and back south down the east half
proc u_path {strip} {
  set strip [lsort -integer -index 2 $strip]
  set middle [lindex $strip [expr {[llength $strip] / 2}] 2]
  set west {}
  set east {}
  foreach flop $strip {
    if {[lindex $flop 2] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  return [concat [lsort -integer -index 3 $west] [lsort -integer -decreasing -index 3 $east]]
}

# Sixteen strips of the main clock's flops, west to east, each chain with both ends at the
# south edge. The few flops of other clocks all go into the one chain whose strip holds
# their median, in its middle between two lockup latches, so that every chain starts and
# ends on the main clock like scan_in and scan_out, and only that chain crosses clocks.
set main_domain ""
foreach domain $domains {
  set count [llength [lsearch -all -index 1 -exact $flops $domain]]
  if {$main_domain eq "" || $count > $main_count} {
    set main_domain $domain
    set main_count $count
  }
}
set main [lsort -integer -index 2 [lsearch -all -inline -index 1 -exact $flops $main_domain]]
set others [lsort -integer -index 2 [lsearch -all -inline -not -index 1 -exact $flops $main_domain]]
set total [llength $flops]

set mixed -1
if {[llength $others]} {
  set median_x [lindex $others [expr {[llength $others] / 2}] 2]
  set west_of_median 0
  foreach flop $main {
    if {[lindex $flop 2] < $median_x} {
      incr west_of_median
    }
  }
  set mixed [expr {min($chain_count - 1, $west_of_median * $chain_count / [llength $main])}]
}

set chains {}
set next 0
for {set i 0} {$i < $chain_count} {incr i} {
  set size [expr {($i + 1) * $total / $chain_count - $i * $total / $chain_count}]
  if {$i == $mixed} {
    set size [expr {$size - [llength $others]}]
  }
  set path [u_path [lrange $main $next [expr {$next + $size - 1}]]]
  incr next $size
  if {$i != $mixed} {
    lappend chains [list [end_segment $path $i]]
    continue
  }

  # Cut the main path where it passes closest to the other clocks' flops, after a flop
  # that may end a segment and ahead of one
  set centre_x [lindex $others [expr {[llength $others] / 2}] 2]
  set centre_y [tcl::mathop::/ [tcl::mathop::+ 0 {*}[lmap flop $others {lindex $flop 3}]] [llength $others]]
  set last_end [expr {[llength $path] - 1}]
  while {$last_end > 0 && ![may_end_segment [lindex $path $last_end]]} {
    incr last_end -1
  }
  set cut 1
  set best ""
  for {set k 1} {$k <= $last_end} {incr k} {
    set distance [expr {abs([lindex $path $k 2] - $centre_x) + abs([lindex $path $k 3] - $centre_y)}]
    if {$best ne "" && $distance >= $best || ![may_end_segment [lindex $path [expr {$k - 1}]]]} {
      continue
    }
    set best $distance
    set cut $k
  }
  set segments [list [end_segment [lrange $path 0 [expr {$cut - 1}]] $i]]
  foreach domain $domains {
    set segment [lsearch -all -inline -index 1 -exact $others $domain]
    if {[llength $segment]} {
      lappend segments [end_segment [u_path $segment] $i]
    }
  }
  lappend segments [end_segment [lrange $path $cut end] $i]
  lappend chains $segments
}

# Stitching
proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc place_between {inst a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  $inst setLocation [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]
  $inst setPlacementStatus PLACED
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latches 0
for {set i 0} {$i < $chain_count} {incr i} {
  set scan_in [[$block findBTerm "scan_in\[$i\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$i\]"] getNet]

  # An input buffer from buffer_ports stands between the port and the chain
  foreach iterm [$scan_in getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set scan_in [[$inst findITerm Y] getNet]
    }
  }

  set previous ""
  set source $scan_in
  foreach segment [lindex $chains $i] {
    if {$previous ne ""} {
      set next [lindex $segment 0 0]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $source
      set source [odb::dbNet_create $block "scan_lockup_${latches}_q"]
      [$latch findITerm Q] connect $source
      place_between $latch $previous $next
      incr latches
    }
    foreach flop $segment {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $source
      set source [flop_output $inst]
      set previous $inst
    }
  }

  # The RTL ties scan_out low until the chain reaches it: the tie goes, and the port is
  # driven from the last flop through a buffer (the one from buffer_ports if there is one).
  set buffer [net_driver $scan_out]
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    set buffer ""
  }
  set tie_net [expr {$buffer eq "" ? $scan_out : [[$buffer findITerm A] getNet]}]
  set tie [net_driver $tie_net]
  if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
    utl::error FLW 844 "scan_out\[$i\] is not tied off."
  }
  odb::dbInst_destroy $tie
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$i"]
    [$buffer findITerm Y] connect $scan_out
    set pin [[lindex [[$block findBTerm "scan_out\[$i\]"] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [$core yMin]
    $buffer setPlacementStatus PLACED
  } elseif {[llength [$tie_net getITerms]] == 1} {
    [$buffer findITerm A] disconnect
    odb::dbNet_destroy $tie_net
  }
  [$buffer findITerm A] connect $source
}

global_connect
set lengths [lmap segments $chains {llength [concat {*}$segments]}]
utl::info FLW 845 "Stitched $chain_count chains of [join $lengths {, }] flops with $latches lockup latches."

# Test control trees
# repair_design leaves nets under case analysis alone, and the functional SDC holds scan_en
# and test_mode at 0, so both are freed for this stage only. The next stage reads the SDC again.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
