# Timing and slew ECO on the routed and filled database, run through ORFS's 'make run'

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join [file dirname [info script]] hold_cells.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics of the routed wires, read into each corner
proc extract_both_corners {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_state {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

extract_both_corners 5_4_eco_start
report_state "before the repair"

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted parasitics
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_hold_with_delay_cells 5

# Only new and resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 861 "[llength $changed] cells added or resized."
# Databases from before the tree stage dropped the placement regions still carry them
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Nets on those cells lose their wires and are routed again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
utl::info FLW 862 "$rerouted nets to route again."
global_route -end_incremental

# The incremental route can stop with DRT-1231 on a pin of a net that the repair did not touch. That
# net then loses its wires as well and the route runs again, up to three times.
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    tee -variable route_log {
      detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -bottom_routing_layer M2 \
        -top_routing_layer M7 -verbose 1
    }
  } error]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline -- {Pin (\S+) does not have access point} $route_log]
  if {$error ne "DRT-1231" || $attempt == 3 || [llength $pins] == 0} {
    error $error
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRT-1231 names $pin, which is not a connected pin"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::info FLW 863 "Route attempt $attempt: net [[$iterm getNet] getName] of $pin is routed again."
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_both_corners 5_4_eco_end
report_state "after the repair"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
