# Placement settings for phv_file, included by flow/config.mk

# Placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/regions.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
