# Electrical repair after hold repair
# The timing repair at this stage leaves slew violations behind (260 in the first routed run, on key
# crossbar inputs and departure buffers), so repair_design runs once more. Its buffers cost setup on the
# crossbar paths, so setup and hold are repaired again, and the cells that moved are routed again.
source [file join [file dirname [info script]] hold_cells.tcl]

estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup
repair_hold_with_delay_cells

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_worst_slack -max
report_worst_slack -min
