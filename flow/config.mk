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

# Routing layers
# Signals route on M1 to M7, and M8 and M9 carry power only.
export MAX_ROUTING_LAYER = M7

# Stage settings
# Each stage of flow/flow.mk restarts when its own file changes.
include $(PROJECT_ROOT)/flow/floorplan.mk
include $(PROJECT_ROOT)/flow/place.mk
include $(PROJECT_ROOT)/flow/cts.mk
include $(PROJECT_ROOT)/flow/route.mk
include $(PROJECT_ROOT)/flow/final.mk
