# Synthesis to GDS with OpenROAD-flow-scripts, included by the top-level Makefile

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK = $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/phv_file/base
FLOW_HOOKS = $(FLOW_ROOT)/flow/scripts

# The platform assigns DONT_USE_CELLS itself, so the list from flow/synth.mk goes on the command line.
FLOW_DONT_USE = $(shell sed -n 's/^FLOW_DONT_USE *= *//p' $(FLOW_ROOT)/flow/synth.mk)
# The platform appends the fillers of every other Vt to FILL_CELLS, so that list goes on the command line too.
FLOW_FILL_CELLS = $(shell sed -n 's/^FLOW_FILL_CELLS *= *//p' $(FLOW_ROOT)/flow/route.mk)
FLOW_TOP_LAYER = $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $(FLOW_ROOT)/flow/config.mk)
RTL_FILES := $(addprefix $(FLOW_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(FLOW_ROOT)/design.json'))['files']))"))

# The source list goes on the command line as well. In flow/config.mk it is an exported variable
# that runs Python each time it is expanded, and make 4.4 expands every exported variable for each
# $(shell) and recipe line, which cost about 10 s of Python in every call into the flow (run ci-1).
ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) DONT_USE_CELLS='$(FLOW_DONT_USE)' FILL_CELLS='$(FLOW_FILL_CELLS)' \
  VERILOG_FILES='$(RTL_FILES)'

.PHONY: synth floorplan place check-placed cts route final

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds

PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

# Stage inputs by content
# Each stage depends on a stamp that holds the checksums of its own settings and scripts. The stamp
# is rewritten only when a checksum changes, so a new checkout over an old build folder, whose files
# all carry new dates, restarts nothing, and an edited file restarts its own stage and the ones after.
# A stamp that did not exist before is dated back, so that adding one restarts nothing either.
STAMPS = $(FLOW_WORK)/stamps
stage_inputs = $(patsubst $(FLOW_ROOT)/%,%,$(filter-out FORCE,$^))

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@cd $(FLOW_ROOT) && md5sum $(stage_inputs) > $@.new
	@if [ ! -f $@ ]; then mv $@.new $@; touch -d @0 $@; elif cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.md5: $(RTL_FILES) $(FLOW_ROOT)/design.json $(FLOW_ROOT)/constraints/phv_file_func.sdc \
    $(FLOW_ROOT)/flow/synth.mk $(wildcard $(FLOW_HOOKS)/synth_*.tcl)
$(STAMPS)/floorplan.md5: $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/floorplan.mk \
    $(FLOW_HOOKS)/floorplan.tcl $(FLOW_HOOKS)/pins.tcl $(FLOW_HOOKS)/scan.tcl
$(STAMPS)/macros.md5: $(FLOW_HOOKS)/macros.tcl
$(STAMPS)/tapcell.md5: $(FLOW_HOOKS)/tapcell.tcl
$(STAMPS)/pdn.md5: $(FLOW_HOOKS)/pdn.tcl
$(STAMPS)/global_place.md5: $(FLOW_ROOT)/flow/place.mk $(FLOW_HOOKS)/regions.tcl
$(STAMPS)/place.md5: $(FLOW_ROOT)/flow/place.mk $(FLOW_HOOKS)/scan_stitch.tcl $(FLOW_HOOKS)/drop_regions.tcl
$(STAMPS)/cts.md5: $(FLOW_ROOT)/flow/cts.mk $(FLOW_HOOKS)/cts.tcl $(FLOW_HOOKS)/gate_split.tcl $(FLOW_HOOKS)/post_cts.tcl \
    $(FLOW_HOOKS)/port_skew.tcl $(FLOW_HOOKS)/hold_cells.tcl $(FLOW_HOOKS)/drop_regions.tcl
$(STAMPS)/global_route.md5: $(FLOW_ROOT)/flow/route.mk $(FLOW_HOOKS)/route.tcl $(FLOW_HOOKS)/global_route_repair.tcl \
    $(FLOW_HOOKS)/clock_route.tcl $(FLOW_HOOKS)/merge_nets.py
$(STAMPS)/detailed_route.md5: $(FLOW_ROOT)/flow/route.mk
$(STAMPS)/eco.md5: $(FLOW_ROOT)/flow/route.mk $(FLOW_HOOKS)/eco.tcl $(FLOW_HOOKS)/eco_extract.tcl \
    $(FLOW_HOOKS)/eco_guides.tcl $(FLOW_HOOKS)/route.tcl $(FLOW_HOOKS)/hold_cells.tcl $(FLOW_HOOKS)/drop_regions.tcl $(ECO_SDC)
$(STAMPS)/eco_drc.md5: $(FLOW_ROOT)/flow/route.mk $(FLOW_HOOKS)/eco_drc.tcl
$(STAMPS)/final.md5: $(FLOW_ROOT)/flow/final.mk $(FLOW_HOOKS)/final.tcl $(FLOW_HOOKS)/final_corners.tcl

# Stock metrics
# The stock metrics of the stages through placement time every path at both corners and the
# power, which took up to 2 minutes a stage (run place-6). The placed timing is read with OpenSTA on
# 3_place.odb for the run records, so these stages skip them, as the tree step does.
ORFS_WITHOUT_METRICS = $(ORFS) SKIP_REPORT_METRICS=1

$(FLOW_RESULTS)/1_synth.odb: $(STAMPS)/synth.md5
	$(ORFS) clean_synth
	$(ORFS_WITHOUT_METRICS) synth

# The scan step rebuilds every flop under its own name, which leaves the floorplan's
# written SDC with emptied exceptions, so the synthesis SDC is carried over instead.
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/floorplan.md5
	$(ORFS_WITHOUT_METRICS) do-2_1_floorplan
	cp $(FLOW_RESULTS)/1_synth.sdc $(FLOW_RESULTS)/2_1_floorplan.sdc
	$(ORFS_WITHOUT_METRICS) do-2_floorplan.sdc

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(STAMPS)/macros.md5
	$(ORFS_WITHOUT_METRICS) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb $(STAMPS)/tapcell.md5
	$(ORFS_WITHOUT_METRICS) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(STAMPS)/pdn.md5
	$(ORFS_WITHOUT_METRICS) do-2_4_floorplan_pdn do-2_floorplan

# Every pin is placed by pins.tcl in the floorplan, so the stock steps before global placement
# (placement without pins, then pin placement) only load and write the floorplan again, 45 s for
# an identical database. It is copied instead. The floorplan check fails on a pin off its edge.
# Global placement and legalization run at four threads. The placer's routability mode either ends
# on its last pass or goes back to an earlier one, and the outcome follows small changes of its
# input: full-3 spread the cells over the whole outline (983,669 um of wire after the placement
# repair), and the next commit's placement at four threads stayed compact (858,566 um, run full-4).
PLACE_CORES = 4
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(STAMPS)/global_place.md5
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_2_place_iop.odb
	$(ORFS_WITHOUT_METRICS) NUM_CORES=$(PLACE_CORES) do-3_3_place_gp

# The placement regions are dropped ahead of legalization (drop_regions.tcl). The hook is set here
# rather than in place.mk, whose checksum global placement's stamp holds too.
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(STAMPS)/place.md5
	$(ORFS_WITHOUT_METRICS) NUM_CORES=$(PLACE_CORES) PRE_DETAIL_PLACE_TCL=$(FLOW_HOOKS)/drop_regions.tcl \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# The stock metrics of the tree step are taken before post_cts.tcl, which reports the tree and the
# repaired timing itself, so they are skipped.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts.md5
	$(ORFS) SKIP_REPORT_METRICS=1 do-4_1_cts do-4_cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/global_route.md5
	$(ORFS) do-5_1_grt

# Detailed routing runs alone on the machine, and its memory (about 30 GB) grows with the routed
# wires rather than with threads, so it gets 14 threads, pinned like every other stage's 8.
DETAILED_ROUTE_CORES = 14
$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb $(STAMPS)/detailed_route.md5
	$(ORFS) NUM_CORES=$(DETAILED_ROUTE_CORES) do-5_2_route do-5_3_fillcell

# Timing and slew ECO on the routed database; with ECO=1 (the default) the final stages take its
# result as the routed database, and ECO=0 takes the detailed route as it is. The repair and the
# detailed route are separate steps, so that the route alone can wait for the machine. The repair
# times the changed nets on scaled placement estimates beside the other nets' extraction, and the
# route routes every signal net again and keeps the clock nets' wires. On full-5's route it took
# sign-off from -45.8 to -41.9 ps of setup (TNS -8.11 to -0.69 ns), met hold at every corner and the
# port-register skew, and left 618 slew pins against 895 (eco-9).
ECO ?= 1
# A flow variant can set, on make's command line, ECO_SDC (the constraints to repair against, from the
# project's root), ECO_REPAIR_SETUP and ECO_REPAIR_HOLD (0 skips that repair), ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN (ps), ECO_HOLD_SETUP_MARGIN (setup slack that hold repair keeps, ps), ECO_SLEW_MARGIN
# and ECO_CAP_MARGIN (percent), ECO_ROUNDS (repair rounds) and ECO_WIRE_CAP_SCALE (the placement
# estimate's wire capacitance scale for the repair's own nets). Only the SDC's content restarts the stage.
ECO_ROUTE_CORES ?= $(DETAILED_ROUTE_CORES)
$(FLOW_RESULTS)/5_4_eco_repaired.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.md5
	$(ORFS) $(if $(ECO_SDC),ECO_SDC=$(abspath $(ECO_SDC))) \
	  run RUN_SCRIPT=$(FLOW_HOOKS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_repair

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_4_eco_repaired.odb
	$(ORFS) NUM_CORES=$(ECO_ROUTE_CORES) ECO_STEP=route \
	  run RUN_SCRIPT=$(FLOW_HOOKS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_route

# Router markers that the ECO route left, mended on its database: the signal nets that a marker
# names are routed again alone, and where a marker between a supply shape and a signal net stays,
# routed once more with its gap blocked (eco_drc.tcl). A marker that the route keeps through its
# last passes is not mended by more passes of the same route.
$(FLOW_RESULTS)/5_5_eco_drc.odb: $(FLOW_RESULTS)/5_4_eco.odb $(STAMPS)/eco_drc.md5
	$(ORFS) NUM_CORES=$(ECO_ROUTE_CORES) run RUN_SCRIPT=$(FLOW_HOOKS)/eco_drc.tcl RUN_LOG_NAME_STEM=5_5_eco_drc

ifeq ($(ECO),0)
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb
	cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc
else
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_5_eco_drc.odb
	cp $(FLOW_RESULTS)/5_5_eco_drc.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_5_eco_drc.sdc $(FLOW_RESULTS)/5_route.sdc
endif

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(STAMPS)/final.md5
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.gds ;

include $(FLOW_ROOT)/flow/handoff.mk

check-placed: $(PLACED_ODB)
	START_DB=$(FLOW_RESULTS)/2_1_floorplan.odb GLOBAL_DB=$(FLOW_RESULTS)/3_3_place_gp.odb PLACED_DB=$< \
	  MAX_ROUTING_LAYER=$(FLOW_TOP_LAYER) \
	  openroad -no_init -exit -threads 8 $(FLOW_ROOT)/scripts/check_floorplan.tcl
