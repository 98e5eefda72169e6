# Hold repair with the RVT delay cells, sourced by the clock-tree and global-route hooks

# HB4xp67 is left out: it gives about 60 ps at the fast corner but 220 ps at the slow one, and
# route-2's first tree put two of them on the lane-data path of bank 4 (-277 ps). After the tree,
# hold repair keeps 50 ps of setup slack for legalization and routing, and what it leaves goes to
# the ECO stage, which keeps 5 ps.
proc repair_hold_with_delay_cells {{setup_margin 50}} {
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R}]
  if {[llength $delay_cells] == 0} {
    utl::error FLW 851 "No RVT delay cells in the loaded libraries."
  }
  unset_dont_use $delay_cells
  repair_timing_helper -hold -setup_margin $setup_margin
  set_dont_use $delay_cells
}
