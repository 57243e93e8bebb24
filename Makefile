# Tamworth-RMS build

NUM_CORES ?= 4
NUM_HYP ?= 5
FLOW_HOME ?= /opt/orfs/flow

BUILD ?= $(CURDIR)/build/flow
RESULTS := $(BUILD)/results

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
# DFFHQx4 is barred because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(BUILD) \
	RESULTS_DIR=$(RESULTS) \
	LOG_DIR=$(BUILD)/logs \
	REPORTS_DIR=$(BUILD)/reports \
	OBJECTS_DIR=$(BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	NUM_HYP=$(NUM_HYP) \
	DONT_USE_CELLS="$(DONT_USE)" \
	ADDER_MAP_FILE=

.PHONY: synth floorplan place cts route finish eco check-place timing picture clean-flow

# Rebuild from synthesis when the hypothesis count changes
$(BUILD)/num_hyp: FORCE
	@mkdir -p $(BUILD)
	@echo $(NUM_HYP) | cmp -s - $@ || echo $(NUM_HYP) > $@

synth: $(BUILD)/num_hyp
	@if [ $(BUILD)/num_hyp -nt $(RESULTS)/1_synth.odb ]; then rm -f $(RESULTS)/[1-7]_*; fi
	$(ORFS) synth
	@tclsh flow/count_cells.tcl $(BUILD)/reports/synth_stat.txt $(BUILD)/cell_count.txt

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

# Apply the edits in ECO_EDITS to the routed database, with the parasitics in ECO_SPEF_DIR
eco:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR))

# Run the engine's steps of one stage without remaking what they depend on, to restart from a saved
# database (for example make stage-route after a change to the routing scripts)
stage-%:
	$(ORFS) do-$*

# Check the placed design against the flow's rules
check-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check.tcl RUN_LOG_NAME_STEM=check_place

# Report setup timing after placement at the slow corner, one mode a session
timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_func TIMING_MODE=func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_shift TIMING_MODE=shift

# Draw the placement, colored by unit
picture:
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_BOXES=$(BUILD)/place_boxes.txt \
	  openroad -exit -no_init flow/picture.tcl
	PICTURE_BOXES=$(BUILD)/place_boxes.txt PICTURE_PNG=$(BUILD)/place.png klayout -b -r flow/picture.py

clean-flow:
	rm -rf $(BUILD)

FORCE:

# Checks of every landing: function, abutted test and the flow through placement
.PHONY: ci
ci:
	bash tests/ci.sh

# Own checks on the routed block, and the whole sign-off from a clean checkout
.PHONY: checks signoff
checks:
	bash tests/own_checks.sh

signoff: finish
	signoff run signoff/tamworth_rms.toml -j $(NUM_CORES) --out build/signoff/tamworth_rms
	bash tests/own_checks.sh
