# Region groups for cells that the tree or a repair placed inside a region
#
# The detailed placer keeps a cell out of every region whose group it is not in, so a buffer that a
# repair puts on a net inside a pair's region is pushed outside it: after the tree's hold repair,
# legalization moved cells by 21,836 um in all and up to 27 um (cts-10), and grt-11's repair lost
# 100 ps of setup when its new and resized cells moved up to 38 um. Such a cell joins the group of
# the region that holds it before each legalization. A cell over a macro stays out of the group,
# because the placer then could not place the macro (DPL-0017).
proc join_region_groups {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set over_macro 0
    foreach macro $macros {
      lassign $macro x_min y_min x_max y_max
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        set over_macro 1
        break
      }
    }
    if {$over_macro} {
      continue
    }
    foreach entry $boxes {
      lassign $entry x_min y_min x_max y_max group
      if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  utl::info FLW 891 "$joined cells joined the group of the region that holds them."
}
