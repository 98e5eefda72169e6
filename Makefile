# Bracket-PHV build: model checks, bench, flow and sign-off

SIGNOFF_CONFIG := signoff/phv_file.toml
SIGNOFF_CORES ?= 6
# A Python with KLayout's module (the machine's, or the one that .ci/run installs)
PYTHON_EXE ?= python3

.PHONY: all model bench ci ci-flow early clean picture picture-final signoff own-checks scan-shift four-state layout-figures macro-views b0-room key-latency signoff-b0 metal-spacing metal-spacing-self-test

all: final

# Ordering models (outside CI)
model:
	$(MAKE) -C model/murphi

# Sign-off's Liberty views of the two macros, without their power groups
MACRO_VIEWS = build/macros/fakeregfile_128x64.lib build/macros/fakeregfile_64x64.lib
macro-views: $(MACRO_VIEWS)

build/macros/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_power_views.py
	@mkdir -p $(@D)
	python3 scripts/macro_power_views.py $< $@

# Testbench and mutants through sign-off
bench: $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff-bench

-include flow/flow.mk
-include flow/b0.mk

# Continuous integration: RTL checks beside the flow through placement
ci:
	$(MAKE) -j2 bench ci-flow metal-spacing-self-test

# The floorplan check and the early sign-off only read the placed database, so they run side by side.
ci-flow: place
	$(MAKE) -j2 --output-sync=target check-placed early

early: $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out build/signoff-early

# Whole sign-off on the streamed layout, then the project's own checks, which run whatever its verdict
signoff: final $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES); status=$$?; $(MAKE) -k own-checks || status=1; exit $$status

own-checks: scan-shift four-state layout-figures b0-room key-latency metal-spacing

scan-shift: $(FLOW_RESULTS)/6_final.odb
	scripts/scan_shift.sh $<

# M1 to M3 spacing at every edge over the whole streamed layout, short edges too, which sign-off's
# deck and its draw of windows leave out (signoff/pending)
metal-spacing: $(FLOW_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/metal_spacing.py $< $(FLOW_WORK)/reports/asap7/phv_file/base/metal_spacing.txt

# The same check on small layouts with and without a gap at a short edge
metal-spacing-self-test:
	$(PYTHON_EXE) scripts/metal_spacing.py --self-test

four-state:
	scripts/four_state.sh

# Key latency with an update one edge after an extraction of the same context. The design misses
# it (signoff/pending), and sign-off's mutants need every run of its bench to pass, so this run
# stands apart from the bench list in design.json.
key-latency:
	tb/run.sh +test=key_latency

# Hold endpoints and slew pins that the B0 stepping's tighter limits would add, for the run records
b0-room: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/b0_room.tcl RUN_LOG_NAME_STEM=b0_room NUM_CORES=4

layout-figures: $(FLOW_RESULTS)/6_final.odb
	ODB=$< openroad -no_init -exit -threads 4 scripts/layout_figures.tcl

# B0's sign-off on its own layout and constraints, then its ECO budget, which runs whatever the verdict
signoff-b0: b0 $(MACRO_VIEWS)
	signoff run signoff/phv_file_b0.toml -j $(SIGNOFF_CORES) --out build/signoff-b0; status=$$?; $(MAKE) b0-budget || status=1; exit $$status

clean:
	rm -rf build/flow build/signoff-bench build/signoff-early build/macros

# Layout picture of the placed database (runs/place/phv_file_placed.png)
picture: $(PLACED_ODB)
	ODB=$< DUMP=build/flow/placed.dump openroad -no_init -exit scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/flow/placed.dump runs/place/phv_file_placed.png 900

# Layout picture of the final database, fill left out (runs/route/phv_file_final.png)
picture-final: $(FLOW_RESULTS)/6_final.odb
	mkdir -p runs/route
	ODB=$< DUMP=build/flow/final.dump openroad -no_init -exit scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/flow/final.dump runs/route/phv_file_final.png 900
