# Final report settings for phv_file, included by flow/config.mk

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_corners.tcl
