# Clock tree and repair settings for phv_file, included by flow/config.mk

# Clock tree
# Timing repair after the tree runs in post_cts.tcl, once the SRAM clock pins are back on the tree and
# the SDC has been read again with propagated clocks. ORFS unsets SDC_FILE before this stage.
# In the first tree the branch nets drove 12 to 14 leaf buffers at up to 107 ps of slew, while the
# leaf nets to the flops stayed under 35 ps, so the leaf clusters are made twice as large.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export FUNC_SDC_FILE = $(PROJECT_ROOT)/constraints/phv_file_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 50

# Timing repair after the tree and at global route, both corners loaded
# Buffer removal is off because the setup repair took out buffers that repair_design had put in for
# slew (5 after the tree, 27 at global route), which left slew violations behind.
export HOLD_SLACK_MARGIN = 10
export SKIP_BUFFER_REMOVAL = 1
