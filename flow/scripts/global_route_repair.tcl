# Checks after the global-route repair
# A second repair_design here, for the slew that hold repair leaves behind, would take as long as the
# stock one (about 30 minutes over 89,000 nets), so what is left goes to the ECO stage on the routed
# database instead.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_worst_slack -max
report_worst_slack -min
