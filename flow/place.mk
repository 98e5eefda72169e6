# Placement settings for phv_file, included by flow/config.mk

# Placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/regions.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Padding
# The first detailed route ended its first pass with 99,007 violations, most of them end-of-line
# keep-outs and shorts on M2 between the pin accesses of abutting cells, so every cell keeps one
# site free at either side in legalization, and two in global placement.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# The improvement pass after legalization ignores the padding: with it, 21 cells failed the
# placement check (DPL-0033), so it is left out.
export ENABLE_DPO = 0
