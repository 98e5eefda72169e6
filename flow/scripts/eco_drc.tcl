# Router markers that the ECO stage's route left, mended on its routed database, run through ORFS's
# 'make run' after the ECO route (5_4_eco.odb to 5_5_eco_drc.odb)
#
# The signal nets of each marker between signal nets of the route's last report lose their wires and
# are routed again in the router's incremental mode, where every other net keeps its wires. Where a
# marker lies between a supply shape and a signal net, its gap, grown by the layer's spacing, is
# blocked on its layer while the signal nets are routed again, so that the router has to leave that
# track there. The blockages are removed before the router's checker reads the marked places again
# and the database is written. Supply wires and cells are not touched.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Markers of a report of the router: {type layer {x0 y0 x1 y1} {net ...}}, boxes in um
proc read_markers {path} {
  set markers {}
  set type ""
  set nets {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
      # The names keep the report's escapes (\[ and \]), as the database spells them.
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend nets $name
        }
      }
    } elseif {[regexp {^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $layer [list $x0 $y0 $x1 $y1] $nets]
    } elseif {$line ne "" && ![regexp {^(comment|type|bbox|srcs|congested|violation)} $line]} {
      utl::error FLW 901 "Unread line in the router's report $path: $line"
    }
  }
  close $file
  return $markers
}

proc describe {markers} {
  set lines {}
  foreach marker $markers {
    lassign $marker type layer box nets
    lappend lines "  $type on $layer at [join $box { }] um: [join $nets {, }]"
  }
  return [join $lines "\n"]
}

# The signal nets that the markers name
proc marker_nets {markers} {
  set names [dict create]
  foreach marker $markers {
    foreach name [lindex $marker 3] {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 902 "The router's report names net $name, which is not in the database."
      }
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set names $name 1
      }
    }
  }
  return [dict keys $names]
}

proc reroute {names label} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 903 "Net $name has no guides to be routed again on."
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set report $::env(REPORTS_DIR)/5_5_eco_drc_$label.rpt
  utl::info FLW 904 "Routing [llength $names] nets again ($label): [join $names {, }]"
  detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 905 "The route of the marked nets ($label) left unrouted nets."
  }
  return [read_markers $report]
}

# Markers between a supply shape and a signal net on a routing layer
proc supply_gaps {markers} {
  set gaps {}
  foreach marker $markers {
    set supply 0
    foreach name [lindex $marker 3] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
        set supply 1
      }
    }
    set layer [[ord::get_db_tech] findLayer [lindex $marker 1]]
    if {$supply && $layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend gaps $marker
    }
  }
  return $gaps
}

set markers [read_markers $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set first_markers $markers
utl::info FLW 906 "The ECO route left [llength $markers] markers.\n[describe $markers]"
if {[llength $markers] > 0 && [llength [marker_nets $markers]] == 0} {
  utl::error FLW 907 "No marker of the ECO route names a signal net: nothing to route again."
}

# Plain route
# A marker between signal nets goes to a route of those nets alone. One at a supply shape does not:
# the router takes the same track past the supply shape again, since it reads the same guides and
# fixed shapes (eco-10: the plain route kept the one such marker of the ECO route through 20 passes).
set others {}
foreach marker $markers {
  if {$marker ni [supply_gaps $markers]} {
    lappend others $marker
  }
}
if {[llength $others] > 0} {
  # The route's report reads the whole design, so it may hold the supply markers too.
  set markers [lsort -unique [concat [supply_gaps $markers] [reroute [marker_nets $others] plain]]]
  utl::info FLW 908 "After the plain route: [llength $markers] markers.\n[describe $markers]"
}

# Blocked gaps
# Where a marker lies between a supply shape and a signal net, the gap grown by the layer's spacing
# is blocked on its layer while the marker's signal nets are routed once more, so that a wire on the
# track next to the supply shape would overlap the blockage there and the router has to leave that
# track. A blockage that only filled the gap was not enough (eco-10: the wire stayed against it). A
# gap between two signal nets is not blocked, since a blockage among pins takes their access away.
set round 0
while {[llength [supply_gaps $markers]] > 0 && $round < 2} {
  incr round
  set blockages {}
  foreach marker [supply_gaps $markers] {
    lassign $marker type layer_name box
    set layer [$tech findLayer $layer_name]
    set grow [$layer getSpacing]
    lassign $box x0 y0 x1 y1
    lappend blockages [odb::dbObstruction_create $block $layer \
      [expr {round($x0 * $dbu) - $grow}] [expr {round($y0 * $dbu) - $grow}] \
      [expr {round($x1 * $dbu) + $grow}] [expr {round($y1 * $dbu) + $grow}]]
  }
  utl::info FLW 909 "Round $round: [llength $blockages] gaps at supply shapes blocked."
  set markers [reroute [marker_nets [supply_gaps $markers]] blocked_$round]
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  utl::info FLW 910 "After blocked round $round: [llength $markers] markers.\n[describe $markers]"
}

# Check without the blockages
# The router's checker runs on a window of 2 um round each place that had a marker; markers on the
# window's border are the checker's own (its tiles end there), so only those that touch the place,
# grown by 0.2 um, count.
set checked [dict create]
foreach marker [concat $first_markers $markers] {
  lassign [lindex $marker 2] x0 y0 x1 y1
  set window [list [expr {round(($x0 - 2.0) * $dbu)}] [expr {round(($y0 - 2.0) * $dbu)}] \
                   [expr {round(($x1 + 2.0) * $dbu)}] [expr {round(($y1 + 2.0) * $dbu)}]]
  set report $::env(REPORTS_DIR)/5_5_eco_drc_check.rpt
  drt::check_drc -box $window -output_file $report
  foreach found [read_markers $report] {
    lassign [lindex $found 2] fx0 fy0 fx1 fy1
    if {$fx1 >= $x0 - 0.2 && $fx0 <= $x1 + 0.2 && $fy1 >= $y0 - 0.2 && $fy0 <= $y1 + 0.2} {
      dict set checked $found 1
    }
  }
}
set markers [dict keys $checked]
utl::info FLW 912 "The router's checker at the marked places: [llength $markers] markers.\n[describe $markers]"

# Whatever stays is left to sign-off's routing check, which lists it.
if {[llength $markers] > 0} {
  utl::warn FLW 911 "[llength $markers] router markers stay after the mending."
}
utl::metric_int "eco_drc__markers" [llength $markers]

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_drc.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_eco_drc.sdc
