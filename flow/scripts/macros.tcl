# Bank row and metadata pair

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set channel 6.0
set row_centre 0.45
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# Banks and metadata macros by master, numbered by the generate index in their path
proc macro_index {inst} {
  if {![regexp {\[(\d+)\\?\][^\[]*$} [$inst getName] -> index]} {
    utl::error FLW 811 "No index in macro name [$inst getName]."
  }
  return $index
}

set banks [dict create]
set metas [dict create]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { dict set banks [macro_index $inst] $inst }
    fakeregfile_64x64 { dict set metas [macro_index $inst] $inst }
  }
}
if {[lsort -integer [dict keys $banks]] ne [lsort -integer {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}] ||
    [lsort -integer [dict keys $metas]] ne {0 1}} {
  utl::error FLW 812 "Expected banks 0..15 and metadata macros 0..1, found [dict keys $banks] and [dict keys $metas]."
}

# Snap a macro so that its M4 pins sit on M4 tracks. The pin offset depends on the
# orientation, so the first signal pin is taken from the master.
set m4 [$tech findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_pitch

proc place_snapped {inst x y orient} {
  upvar 1 dbu dbu track_origin track_origin track_pitch track_pitch
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      break
    }
  }
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$orient in {MX R180}} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }

  set y_dbu [expr {round($y * $dbu)}]
  set offset [expr {($y_dbu + $pin_y - $track_origin) % $track_pitch}]
  if {$offset > $track_pitch / 2} {
    set offset [expr {$offset - $track_pitch}]
  }
  set y [expr {double($y_dbu - $offset) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Eight back-to-back pairs, pair k = banks k and k+8. MX puts the pins of bank k on its
# west face and R180 those of bank k+8 on the east face, both with read data at the north end.
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set pair_width [expr {2 * $bank_width}]
set row_width [expr {8 * $pair_width + 7 * $channel}]
if {$row_width + 2 * $channel > $core_width} {
  utl::error FLW 813 [format "Bank row of %.2f um and its end channels do not fit a core %.2f um wide." \
    $row_width $core_width]
}
set row_left [expr {$core_left + ($core_width - $row_width) / 2}]
set row_bottom [expr {$core_bottom + $row_centre * $core_height - $bank_height / 2}]

proc on_site {x} {
  upvar 1 core_left core_left site_width site_width
  return [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}

for {set k 0} {$k < 8} {incr k} {
  set x [on_site [expr {$row_left + $k * ($pair_width + $channel)}]]
  place_snapped [dict get $banks $k] $x $row_bottom MX
  place_snapped [dict get $banks [expr {$k + 8}]] [expr {$x + $bank_width}] $row_bottom R180
}

# Metadata pair under the middle of the row, one channel above the core's south edge, pins out
# and read data north. With the pair one channel under the row, the middle slices' wires to the
# south half crowded the two corners where that channel meets the pair's sides, and detailed
# routing kept its last violations there (route-3), so the pair sits as low as it can.
set meta_master [[dict get $metas 0] getMaster]
set meta_width [expr {double([$meta_master getWidth]) / $dbu}]
set meta_height [expr {double([$meta_master getHeight]) / $dbu}]
set meta_left [on_site [expr {$core_left + $core_width / 2 - $meta_width}]]
set meta_bottom [expr {$core_bottom + $channel}]
if {$meta_bottom + $meta_height > $row_bottom - $channel} {
  utl::error FLW 814 "Metadata pair does not fit under the bank row."
}
place_snapped [dict get $metas 0] $meta_left $meta_bottom MX
place_snapped [dict get $metas 1] [expr {$meta_left + $meta_width}] $meta_bottom R180

# Channels beside the pin faces are kept for SRAM hold buffers and pin escapes. The
# blockages are soft because the detailed placer treats a partial one as a hard one, end caps included.
proc box_um {inst} {
  upvar 1 dbu dbu
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

for {set k 1} {$k < 8} {incr k} {
  lassign [box_um [dict get $banks [expr {$k + 7}]]] _ bottom left top
  lassign [box_um [dict get $banks $k]] right
  create_blockage -region [list $left $bottom $right $top] -soft
}
lassign [box_um [dict get $metas 0]] left bottom _ top
create_blockage -region [list [expr {$left - $channel}] $bottom $left $top] -soft
lassign [box_um [dict get $metas 1]] _ bottom right top
create_blockage -region [list $right $bottom [expr {$right + $channel}] $top] -soft
