# Timing and slew ECO on the routed and filled database, run through ORFS's 'make run' in two steps:
# the repair, and with ECO_STEP=route the detailed route of the repaired database

source $::env(SCRIPTS_DIR)/load.tcl
set scripts [file dirname [info script]]

# Settings that a flow variant can give in the environment
proc eco_setting {name default} {
  if {[env_var_exists_and_non_empty $name]} {
    return $::env($name)
  }
  return $default
}

proc read_extracted {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_state {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "max slew violations [sta::max_slew_violation_count]"
  puts "max capacitance violations [sta::max_capacitance_violation_count]"
  report_checks -path_delay max -scenes slow -format end -group_path_count 5
  report_checks -path_delay min -scenes fast -format end -group_path_count 5
  report_checks -path_delay max -scenes slow -fields {capacitance slew fanout}
}

# Detailed route
# The route runs in a make step of its own, so that only the route waits for the machine.
if {[eco_setting ECO_STEP repair] eq "route"} {
  load_design 5_4_eco_repaired.odb 5_4_eco_repaired.sdc
  set_propagated_clock [all_clocks]
  # Wires to route again: 'changed' keeps the unchanged nets' wires, 'signal' routes every signal
  # net again from the guides of the global route of every net (5_4_eco.guide) and keeps the clock
  # nets' wires. Kept wires converged slowly on full-5's route: 1,013 violations after 10 passes,
  # falling by a tenth a pass, where the detailed-route stage's full route was clean after 22. A
  # route of every net, the clock nets too, was clean after 22 passes, but the clock nets had been
  # routed with the others for those guides, not alone as in the global-route stage, and the
  # extraction then read -79.3 ps of setup and -65.2 ps of hold on bank slice 9's byte picks
  # (eco-8).
  set wires [eco_setting ECO_ROUTE_WIRES signal]
  if {$wires eq "signal"} {
    read_guides $::env(RESULTS_DIR)/5_4_eco.guide
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    utl::info FLW 869 "ECO route of every signal net: $destroyed nets lost their wires."
  } elseif {$wires ne "changed"} {
    utl::error FLW 870 "ECO_ROUTE_WIRES is '$wires', neither 'signal' nor 'changed'."
  }
  set route_start [clock seconds]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  utl::info FLW 868 "ECO detailed route took [expr {([clock seconds] - $route_start) / 60}] min."
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
  if {![design_is_routed]} {
    utl::error FLW 867 "The ECO's detailed route left unrouted nets."
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # The extraction drops the router's patches, so the database is written first (eco-4).
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco_end.spef
  read_extracted $::env(RESULTS_DIR)/5_4_eco_end.spef
  report_state "after the route"
  exit
}

# Constraints
# ECO_SDC replaces the global-route stage's written constraints. load_design reads them from the
# results folder, so they are copied there, and a functional SDC sees a built tree.
set sdc 5_1_grt.sdc
if {[env_var_exists_and_non_empty ECO_SDC]} {
  set ::clock_tree_built 1
  set sdc 5_4_eco_input.sdc
  file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/$sdc
}
load_design 5_3_fillcell.odb $sdc
source [file join $scripts hold_cells.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics of the routed wires
# The placement estimate only makes placement the repair's source of parasitics. read_spef then
# replaces every net's, and the repair estimates the nets that it adds or changes as it goes.
# Without a source it warns EST-0027 and times those nets with no wire, which made eco-6's repair
# read -10.3 ps where its route gave -77.0 ps.
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_4_eco_start.spef
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
  [file join $scripts eco_extract.tcl] >@ stdout 2>@ stderr
estimate_parasitics -placement
read_extracted $::env(ECO_SPEF)
report_state "before the repair"

# Wire estimate for the repair's own nets
# On eco-6's 2,693 changed nets the extraction after its route gave 1.45 times the placement
# estimate's wire capacitance (14,081 against 9,729 fF), since they run through the crowded key
# crossbar. Their resistance is left as estimated: the long nets run on M4 to M7, below the
# estimate's mean resistance, and with it scaled too, eco-6's changed nets read 52 ps worse than
# their extraction (with the capacitance alone 11 ps).
set scene [sta::cmd_scene]
set wire_res [expr {[est::wire_signal_resistance $scene] * [sta::distance_ui_sta 1.0] / [sta::resistance_ui_sta 1.0]}]
set wire_cap [expr {[eco_setting ECO_WIRE_CAP_SCALE 1.45] * [est::wire_signal_capacitance $scene]
                    * [sta::distance_ui_sta 1.0] / [sta::capacitance_ui_sta 1.0]}]
set_wire_rc -signal -resistance $wire_res -capacitance $wire_cap

# Cells and connections as routed
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set terms_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set terms_before [$net getName] [net_terms $net]
  }
}

# Pin shapes on the routing layers
# A swap to another Vt of the same cell changes only the implant layers, so the cell keeps its
# place and its nets keep their wires.
proc routing_pins {master_name} {
  if {[info exists ::routing_pins_cache($master_name)]} {
    return $::routing_pins_cache($master_name)
  }
  set master [[ord::get_db] findMaster $master_name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend shapes [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set ::routing_pins_cache($master_name) [lsort $shapes]
  return $::routing_pins_cache($master_name)
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalization of the cells that a round added or reshaped
proc legalize_changed {before} {
  set reshaped 0
  set vt_swaps 0
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      incr reshaped
      continue
    }
    set old_master [dict get $before $name]
    if {$old_master ne $master && [routing_pins $old_master] ne [routing_pins $master]} {
      incr reshaped
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      incr vt_swaps [expr {$old_master ne $master}]
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 861 "$reshaped cells added or reshaped, $vt_swaps swapped to another Vt in place."
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets that lose their wires
# A net is routed again when its pins changed (buffers, clones, pin swaps) or one of its cells was
# added, reshaped or moved.
proc changed_nets {} {
  set block [ord::get_db_block]
  set dirty [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::terms_before $name] || [dict get $::terms_before $name] ne [net_terms $net]} {
      dict set dirty $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells_before $name]} {
      lassign [dict get $::cells_before $name] old_master location orient
      if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]
          && [routing_pins $old_master] eq [routing_pins [[$inst getMaster] getName]]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dirty [$net getName] 1
      }
    }
  }
  return $dirty
}

# Extracted parasitics on the kept wires, estimated ones on the changed nets
# During the repair a resized cell's nets and a moved cell's nets get the estimate too, although
# a Vt swap keeps its wires, so the view is built again after each round. read_spef drops every
# estimate, and the stale extraction of a changed net is then replaced by its estimate.
proc mixed_view {dirty} {
  read_extracted $::env(ECO_SPEF)
  foreach name [dict keys $dirty] {
    est::estimate_parasitic_net [sta::find_net $name]
  }
}

# Repair
# Margins are in ps for setup and hold and in percent of the limit for slew and capacitance.
set ::env(SLEW_MARGIN) [eco_setting ECO_SLEW_MARGIN 0]
set ::env(CAP_MARGIN) [eco_setting ECO_CAP_MARGIN 0]
set ::env(SETUP_SLACK_MARGIN) [eco_setting ECO_SETUP_MARGIN 0]
set ::env(HOLD_SLACK_MARGIN) [eco_setting ECO_HOLD_MARGIN $::env(HOLD_SLACK_MARGIN)]
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
# Databases from before the placement stage dropped the placement regions still carry them
source [file join $scripts drop_regions.tcl]
set rounds [eco_setting ECO_ROUNDS 2]
for {set round 1} {$round <= $rounds} {incr round} {
  set before [cell_masters]
  repair_design_helper
  if {[eco_setting ECO_REPAIR_SETUP 1]} {
    repair_timing_helper -setup
  }
  if {[eco_setting ECO_REPAIR_HOLD 1]} {
    repair_hold_with_delay_cells [eco_setting ECO_HOLD_SETUP_MARGIN 5]
  }
  legalize_changed $before
  set dirty [changed_nets]
  mixed_view $dirty
  report_state "after repair round $round of $rounds, [dict size $dirty] nets changed"
}

# Guides for the changed nets from a global route of every net, in a process of its own, which
# drops every net's wires first
set ::env(ECO_PLACED_DB) $::env(RESULTS_DIR)/5_4_eco_placed.odb
set ::env(ECO_NETS) $::env(RESULTS_DIR)/5_4_eco_nets.txt
set ::env(ECO_GUIDES) $::env(RESULTS_DIR)/5_4_eco.guide
set nets_file [open $::env(ECO_NETS) w]
puts $nets_file [join [dict keys $dirty] "\n"]
close $nets_file
write_db $::env(ECO_PLACED_DB)
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
  [file join $scripts eco_guides.tcl] >@ stdout 2>@ stderr

# The guide file also holds the other nets' guides as the database had them, and is read for the
# changed nets only, since read_guides would replace every net's. Each box goes on its own layer,
# as read_guides would store it.
set guide_file [open $::env(ECO_GUIDES)]
set tech [ord::get_db_tech]
set guided 0
set net NULL
while {[gets $guide_file line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 1 && $fields ni {( ) {}}} {
    set net [$block findNet [lindex $fields 0]]
    if {$net eq "NULL"} {
      utl::error FLW 864 "The guide file names net [lindex $fields 0], which is not in the database."
    }
    if {![dict exists $dirty [$net getName]]} {
      set net NULL
      continue
    }
    $net clearGuides
    incr guided
  } elseif {[llength $fields] == 5 && $net ne "NULL"} {
    lassign $fields x0 y0 x1 y1 layer_name
    set layer [$tech findLayer $layer_name]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
}
close $guide_file
utl::info FLW 865 "Guides read for $guided nets."
set unguided 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {[$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 866 "$unguided nets that needed new guides have none."
}

# Only the changed nets lose their wires. In the router's incremental mode the others keep theirs,
# which eco-6 routed to 120 violations in 11 passes, and the repair was timed on their extraction.
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco_repaired.sdc
