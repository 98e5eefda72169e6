# Extracted timing at each corner

# The final report reads its SPEF once, without a corner, and its fast-corner hold can then differ
# from a reading with the parasitics annotated to each corner.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_corners.rpt
file delete $report
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -format end -group_path_count 10 >> $report
  report_checks -path_delay min -scenes $scene -format end -group_path_count 10 >> $report
  report_checks -path_delay max -scenes $scene -fields {slew capacitance fanout} >> $report
  report_checks -path_delay min -scenes $scene -fields {slew capacitance fanout} >> $report
}
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
