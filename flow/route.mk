# Routing and fill settings for phv_file, included by flow/config.mk

# Global route
# The stock repair at this stage stopped after 97 minutes with GRT-0183 (heap underflow) on a clock
# trunk net during its incremental routing, so the clock nets keep default rules, and the repair of
# the routed design is left to the ECO stage, which works on extracted parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_repair.tcl

# Fill
# Fillers and decaps of the first Vt only, so that filling adds no SLVT cells.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
                    DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
