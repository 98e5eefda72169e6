# Repair on global-route parasitics, then a second global route from the start

# The stock repair at this stage routes the repaired nets again incrementally. On route-2 and route-3
# that last incremental route was still in its maze router after two hours (the first global route
# took 28 minutes), so the stock repair is off (SKIP_INCREMENTAL_REPAIR) and the whole design is routed
# again once the repaired cells are legal.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design_helper
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
check_placement

# The second route needs more extra iterations than the first (18). Grt-4's had 310 overflowed gcells
# after 5 and 4 after 30, where the stock limit stopped it with GRT-0116 (82 units of overflow).
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_after_repair.rpt \
  -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
write_guides $::env(RESULTS_DIR)/route.guide

# Checks after the second route
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_worst_slack -max
report_worst_slack -min
