# Hold repair with the RVT delay cells, sourced by the clock-tree and global-route hooks

proc repair_hold_with_delay_cells {} {
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
  if {[llength $delay_cells] == 0} {
    utl::error FLW 851 "No RVT delay cells in the loaded libraries."
  }
  unset_dont_use $delay_cells
  repair_timing_helper -hold
  set_dont_use $delay_cells
}
