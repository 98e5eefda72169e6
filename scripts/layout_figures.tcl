# Layout figures of the final database against the specification's limits (openroad -exit; ODB, SDC, SPEF)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set rows {}
set failures 0
proc row {figure value limit verdict} {
  lappend ::rows [list $figure $value $limit $verdict]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

proc verdict {ok} {
  return [expr {$ok ? "PASS" : "FAIL"}]
}

proc finish {} {
  set format "%-46s %-48s %-16s %s"
  puts ""
  puts [format $format Figure Value Limit Verdict]
  foreach entry $::rows {
    puts [format $format {*}$entry]
  }
  puts ""
  if {$::failures > 0} {
    puts "LAYOUT FIGURES FAIL"
    exit 1
  }
  puts "LAYOUT FIGURES PASS"
  exit 0
}

# Inputs
set odb_file [setting ODB build/flow/results/asap7/phv_file/base/6_final.odb]
set results [file dirname $odb_file]
set sdc_file [setting SDC $results/6_final.sdc]
set spef_file [setting SPEF $results/6_final.spef]

if {![file exists $odb_file]} {
  row "database" "missing: $odb_file" "" FAIL
  finish
}

# Libraries, as the flow reads them at its two corners
set platform [setting PLATFORM_DIR [setting FLOW_HOME ""]/platforms/asap7]
set lib_dir $platform/lib/NLDM
proc kit_libraries {pvt} {
  set files {}
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${pvt}_nldm_211120.lib.gz INVBUF_${vt}VT_${pvt}_nldm_220122.lib.gz \
                      OA_${vt}VT_${pvt}_nldm_211120.lib.gz SEQ_${vt}VT_${pvt}_nldm_220123.lib \
                      SIMPLE_${vt}VT_${pvt}_nldm_211120.lib.gz] {
      lappend files $::lib_dir/asap7sc7p5t_$name
    }
  }
  return [concat $files $::lib_dir/fakeregfile_128x64.lib $::lib_dir/fakeregfile_64x64.lib]
}
set corner_libraries [dict create \
  slow [setting SLOW_LIB_FILES [kit_libraries SS]] \
  fast [setting FAST_LIB_FILES [kit_libraries FF]]]

set timing_inputs 1
dict for {corner files} $corner_libraries {
  set missing {}
  foreach file $files {
    if {![file exists $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing] > 0} {
    row "$corner libraries" [format "%d of %d missing, first %s" [llength $missing] [llength $files] \
      [lindex $missing 0]] "" FAIL
    set timing_inputs 0
  }
}
if {![file exists $sdc_file]} {
  row "constraints" "missing: $sdc_file" "" FAIL
  set timing_inputs 0
}

if {$timing_inputs} {
  if {[file exists $platform/liberty_suppressions.tcl]} {
    source $platform/liberty_suppressions.tcl
  }
  define_corners {*}[dict keys $corner_libraries]
  dict for {corner files} $corner_libraries {
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}
if {[catch {read_db $odb_file} message]} {
  row "database" "unreadable: $message" "" FAIL
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell areas
# Fill, decap, tap and endcap cells carry no logic and are left out of every share below. Tie cells are netlist cells
# and count as standard cells.
proc physical_only {master} {
  return [expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL} ||
                [string match ENDCAP* [$master getType]]}]
}

set cells 0
set slvt_cells 0
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set filler_area 0.0
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[physical_only $master]} {
    set physical_area [expr {$physical_area + $area}]
    if {[$master isFiller]} {
      set filler_area [expr {$filler_area + $area}]
    }
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
  # Hold repair names its buffers holdN, in the module of the pin it fixes
  if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}

# SLVT share
if {$cells == 0} {
  row "SLVT cells" "no standard cells" "<= 25%" FAIL
} else {
  set share [expr {100.0 * $slvt_cells / $cells}]
  row "SLVT cells" [format "%.2f%% (%d of %d)" $share $slvt_cells $cells] "<= 25%" [verdict [expr {$share <= 25.0}]]
}

# Hold buffer area
# A database without a single holdN buffer means the resizer named them differently, so the figure is not measured.
if {$hold_buffers == 0 || $cell_area == 0.0} {
  row "hold buffer area" "no hold buffers found by name" "< 10%" FAIL
} else {
  set share [expr {100.0 * $hold_area / $cell_area}]
  row "hold buffer area" [format "%.2f%% (%d, %.1f of %.1f um2)" $share $hold_buffers $hold_area $cell_area] \
    "< 10%" [verdict [expr {$share < 10.0}]]
}

# Utilization and outline
# Counted as report_design_area counts it: every instance but fill and decap, so taps and endcaps are in.
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set placed_area [expr {$cell_area + $physical_area - $filler_area + $macro_area}]
if {$core_width * $core_height <= 0.0} {
  row "utilization" "no core area" "" FAIL
} else {
  row "utilization" [format "%.1f%% (%.0f um2 with %.0f of macros)" \
    [expr {100.0 * $placed_area / ($core_width * $core_height)}] $placed_area $macro_area] "46% at start" report
}
row "core outline" [format "%.2f x %.2f um" $core_width $core_height] "" report
row "die area" [format "%.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]] "" report

if {!$timing_inputs} {
  row "port register clock figures" "not measured" "" FAIL
  finish
}

# Timing
if {[catch {read_sdc $sdc_file} message]} {
  row "constraints" "unreadable: $message" "" FAIL
  finish
}
set_propagated_clock [all_clocks]
if {[file exists $spef_file]} {
  set parasitics "extracted ([file tail $spef_file])"
  # One file serves both corners, and it is read for each by name because a plain read_spef left the fast corner
  # with different clock arrivals.
  set loaded [catch {
    foreach corner [dict keys $corner_libraries] {
      read_spef -corner $corner $spef_file
    }
  } message]
} else {
  puts "NOTE: no SPEF at $spef_file, so parasitics are estimated from placement"
  set parasitics "estimated from placement"
  # Clock wires are estimated on M5, as the flow estimates them from the clock tree stage on.
  set loaded [catch {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } message]
}
if {$loaded != 0} {
  row "parasitics" "$parasitics failed: $message" "" FAIL
  finish
}
row "parasitics" $parasitics "" report

# Port registers on clk
# The asynchronous resets are bounded without clock latency and scan_en and test_mode are held constant, so none of
# them is budgeted against the clock arrival.
set unbudgeted {rst_n reg_rst_n scan_en test_mode}
proc macro {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

# The macros' clock pins are no register sinks in the constraints' mean either, so they are left out. A latch or a
# falling-edge flop at a port would need its own edge, and it fails the count instead.
set clock_pins [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {![macro [$pin instance]]} {
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }
}
set other_registers [dict create]
foreach inst [all_registers -clock clk -cells] {
  set name [get_full_name $inst]
  if {![dict exists $clock_pins $name] && ![macro $inst]} {
    dict set other_registers $name 1
  }
}

proc port_registers {pins} {
  set found [dict create]
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $::clock_pins $name]} {
      dict set found $name 1
    } elseif {[dict exists $::other_registers $name]} {
      lappend ::unexpected $name
    }
  }
  return $found
}

set unexpected {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $unbudgeted} {
    lappend inputs $port
  }
}
set capturing [port_registers [get_fanout -from $inputs -flat -endpoints_only]]
set launching [port_registers [get_fanin -to [all_outputs] -flat -startpoints_only]]
set port_registers [dict merge $capturing $launching]
row "port registers on clk" [format "%d (%d capture, %d launch)" [dict size $port_registers] \
  [dict size $capturing] [dict size $launching]] "" [verdict [expr {[dict size $port_registers] > 0}]]
set unexpected [lsort -unique $unexpected]
if {[llength $unexpected] > 0} {
  row "port latches or falling-edge flops" [format "%d, first %s" [llength $unexpected] [lindex $unexpected 0]] \
    "none" FAIL
}

# Clock arrival at one clock pin, in ps at each corner
# Each register's figure is the rising edge's arrival midway between its early and late paths, as the port budgets
# in the constraints take it. The scene is read from the path tag because pin properties merge the corners.
proc rising_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop} [$path tag] -> corner]} {
        dict lappend found $corner [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return [dict map {corner values} $found {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }]
}

sta::worst_slack_cmd max
set arrivals [dict create]
dict for {name unused} $port_registers {
  dict for {corner time} [rising_arrival [dict get $clock_pins $name]] {
    dict lappend arrivals $corner $time
  }
}

# The constraints' own figure: the mean over every register on clk, and the register they name as its reference
set arrival_procs /opt/signoff/sdc.tcl
if {[file exists $arrival_procs]} {
  source $arrival_procs
}
set reference ""
set constraints [open $sdc_file]
regexp {\-clock \[get_clocks \{clk\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $constraints] -> reference
close $constraints
set reference_arrivals {}
if {$reference ne ""} {
  set reference_arrivals [rising_arrival [get_pins $reference]]
}

foreach corner [dict keys $corner_libraries] {
  if {![dict exists $arrivals $corner] || [llength [dict get $arrivals $corner]] != [dict size $port_registers]} {
    row "clk arrival at port registers, $corner" "not measured" "" FAIL
    continue
  }
  set times [dict get $arrivals $corner]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  row "clk insertion at port registers, $corner" [format "%.1f / %.1f / %.1f ps (min / mean / max)" \
    $earliest $mean $latest] "none given" report
  row "clk skew at port registers, $corner" [format "%.1f ps" [expr {$latest - $earliest}]] "none given" report

  if {![file exists $arrival_procs]} {
    row "clk mean arrival, all registers (SDC), $corner" "missing: $arrival_procs" "" FAIL
    continue
  }
  set sdc_mean [expr {[sta::time_ui_sta [mean_clock_arrival clk $corner]] * 1e12}]
  if {$reference ne "" && [dict exists $reference_arrivals $corner]} {
    set reference_text [format ", reference pin %.1f" [dict get $reference_arrivals $corner]]
  } else {
    set reference_text ", no reference pin"
  }
  row "clk mean arrival, all registers (SDC), $corner" \
    [format "%.1f ps (port mean %+.1f%s)" $sdc_mean [expr {$mean - $sdc_mean}] $reference_text] "" report
}

finish
