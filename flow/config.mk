# Bracket-PHV on ASAP7, read by OpenROAD-flow-scripts as its DESIGN_CONFIG

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME = phv_file
export PLATFORM = asap7
export NUM_CORES = 8

# Sources
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_ROOT)/constraints/phv_file_func.sdc

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                        $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Synthesis
include $(PROJECT_ROOT)/flow/synth.mk

# Corners for every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/regions.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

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

# Global route
# The stock repair at this stage stopped after 97 minutes with GRT-0183 (heap underflow) on a clock
# trunk net during its incremental routing, so the clock nets keep default rules, and the repair of
# the routed design is left to the ECO stage, which works on extracted parasitics.
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_repair.tcl

# Fill
# Fillers and decaps of the first Vt only, so that filling adds no SLVT cells.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
                    DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_corners.tcl
