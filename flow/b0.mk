# B0 stepping: the timing ECO on A0's routed database, included by the top-level Makefile after flow/flow.mk

B0_RESULTS = $(FLOW_WORK)/results/asap7/phv_file/b0
B0_SDC = $(FLOW_ROOT)/constraints/phv_file_b0_func.sdc

# The ECO's detailed route runs alone on the machine, like A0's, at 12 threads. Its repair and the
# final stage take 4.
B0_ECO_CORES = 12
B0_CORES = 4
ORFS_B0 = $(ORFS) FLOW_VARIANT=b0

.PHONY: b0-repair b0-eco b0 b0-budget

b0-repair: $(B0_RESULTS)/5_4_eco_repaired.odb
b0-eco: $(B0_RESULTS)/5_4_eco.odb
b0: $(B0_RESULTS)/6_final.gds

$(STAMPS)/b0_eco.md5: $(FLOW_ROOT)/flow/b0.mk $(FLOW_ROOT)/flow/route.mk $(B0_SDC) $(FLOW_HOOKS)/eco.tcl \
    $(FLOW_HOOKS)/eco_extract.tcl $(FLOW_HOOKS)/eco_guides.tcl $(FLOW_HOOKS)/route.tcl $(FLOW_HOOKS)/hold_cells.tcl \
    $(FLOW_HOOKS)/drop_regions.tcl

# A0's routed database is copied and never written, so make rebuilds it from A0's RTL and scripts
# alone. The copy is taken before A0's final report, whose database carries that report's extraction:
# started from 6_final.odb, the ECO's first repair_design stopped with EST-0104 (inconsistent
# parasitics state, run b0-2).
$(B0_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_route.odb
	mkdir -p $(@D)
	cp $< $@

# The ECO's constraints (ECO_SDC) are loaded before it extracts the layout. B0's SDC is read after
# A0's extracted parasitics, with the tree marked as built, because its port budgets refer to the
# register nearest the mean clock arrival. Read without wires, it took a register that made hold on
# the header inputs 18.4 ps worse than after extraction (run b0-1).
B0_ECO_SDC = $(B0_RESULTS)/b0_eco.sdc
$(B0_ECO_SDC): $(B0_SDC) $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(@D)
	printf 'set ::clock_tree_built 1\nforeach corner {slow fast} {\n  read_spef -corner $$corner %s\n}\nsource %s\n' \
	  $(FLOW_RESULTS)/6_final.spef $(B0_SDC) > $@

# Repair settings
# Hold is repaired to 10 ps of slack beyond B0's uncertainty, as in A0's ECO stage, because the route
# takes some of it back (eco-4 ended at +3.6 ps).
B0_ECO_SETTINGS = ECO_SDC=$(B0_ECO_SDC) ECO_HOLD_MARGIN=10 ECO_HOLD_SETUP_MARGIN=5 ECO_SETUP_MARGIN=0 \
  ECO_SLEW_MARGIN=0 ECO_CAP_MARGIN=0

# The ECO's extraction loads the database with the global-route stage's constraints, whatever
# ECO_SDC gives, so A0's are copied beside it.
$(B0_RESULTS)/5_1_grt.sdc: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/5_1_grt.sdc $@

$(B0_RESULTS)/5_4_eco_repaired.odb: $(B0_RESULTS)/5_3_fillcell.odb $(B0_RESULTS)/5_1_grt.sdc $(B0_ECO_SDC) \
    $(STAMPS)/b0_eco.md5
	$(ORFS_B0) NUM_CORES=$(B0_CORES) $(B0_ECO_SETTINGS) run RUN_SCRIPT=$(FLOW_HOOKS)/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_repair

# B0's route keeps the unchanged nets' wires, the clock tree's among them, which are frozen.
$(B0_RESULTS)/5_4_eco.odb: $(B0_RESULTS)/5_4_eco_repaired.odb
	$(ORFS_B0) NUM_CORES=$(B0_ECO_CORES) ECO_STEP=route ECO_ROUTE_WIRES=changed run RUN_SCRIPT=$(FLOW_HOOKS)/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_route

$(B0_RESULTS)/5_route.odb: $(B0_RESULTS)/5_4_eco.odb
	cp $(B0_RESULTS)/5_4_eco.odb $(B0_RESULTS)/5_route.odb
	cp $(B0_RESULTS)/5_4_eco.sdc $(B0_RESULTS)/5_route.sdc

$(B0_RESULTS)/6_final.gds: $(B0_RESULTS)/5_route.odb $(STAMPS)/final.md5
	$(ORFS_B0) NUM_CORES=$(B0_CORES) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(B0_RESULTS)/6_final.odb: $(B0_RESULTS)/6_final.gds ;

# New and moved instances against A0's, within 3% and 2%
# The count builds nothing and reads both databases as they stand. A missing one fails it.
b0-budget:
	A0_DB=$(FLOW_RESULTS)/6_final.odb B0_DB=$(B0_RESULTS)/6_final.odb openroad -no_init -exit \
	  -threads $(B0_CORES) $(FLOW_ROOT)/scripts/eco_budget.tcl
