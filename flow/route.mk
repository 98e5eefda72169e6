# Routing and fill settings for phv_file, included by flow/config.mk

# Global route
# The clock nets keep default rules (route.tcl), since the repair at this stage once stopped with
# GRT-0183 (heap underflow) on a clock trunk net that carried a non-default rule. The repair on
# global-route parasitics took setup from -223.3 to -30.3 ps and hold from -91.2 to -19.6 ps on
# route-2's and route-3's copies, for 1.2% more area. The repaired cells are legalized and the whole
# design is routed again in global_route_repair.tcl, because the stock repair's incremental route
# after the timing repair did not end in two hours.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_repair.tcl

# Fill
# Fillers and decaps of the first Vt only, so that filling adds no SLVT cells. flow/flow.mk passes the
# list on make's command line, because the platform appends the other Vts' fillers to FILL_CELLS.
FLOW_FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
