# Tamworth-RMS build

NUM_CORES ?= 4
NUM_HYP ?= 5
FLOW_HOME ?= /opt/orfs/flow

BUILD ?= $(CURDIR)/build/flow
RESULTS := $(BUILD)/results

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
# DFFHQx4 is barred because it has no scan twin, and RVT because the block is built in LVT and SLVT.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_ASAP7_75t_R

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

.PHONY: synth floorplan place cts route finish eco scan-chains check-place timing picture views clean-flow
.PHONY: handoff release-views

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
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_chains.tcl RUN_LOG_NAME_STEM=scan_chains

# Run the ECO round on the detailed-routed database again, and fill
# ECO_EDITS names a script of edits and ECO_SPEF_DIR the sign-off parasitics, else the round repairs
# what the extracted wires show.
eco:
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc \
	  $(if $(ECO_EDITS),ECO_EDITS=$(abspath $(ECO_EDITS))) $(if $(ECO_SPEF_DIR),ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)))

# Run the engine's steps of one stage without remaking what they depend on, to restart from a saved
# database (for example make stage-route after a change to the routing scripts)
stage-%:
	$(ORFS) do-$*

# Write the scan chain list of the final database, or of SCAN_ODB
scan-chains:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_chains.tcl RUN_LOG_NAME_STEM=scan_chains

# Check the placed design against the flow's rules
check-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check.tcl RUN_LOG_NAME_STEM=check_place

# Report setup timing after placement at the slow corner, one mode a session
timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_func TIMING_MODE=func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_shift TIMING_MODE=shift

# Draw a stage's database, colored by unit (PICTURE_STAGE=3_place for the placement)
PICTURE_STAGE ?= 6_final
picture:
	PICTURE_ODB=$(RESULTS)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(BUILD)/$(PICTURE_STAGE)_boxes.txt \
	  openroad -exit -no_init flow/picture.tcl
	PICTURE_BOXES=$(BUILD)/$(PICTURE_STAGE)_boxes.txt PICTURE_PNG=$(BUILD)/$(PICTURE_STAGE).png \
	  klayout -b -r flow/picture.py

# Write the hand-off views of the final database: the abstract and the extracted wires, then the
# late and early Liberty models of each corner in a session of its own, and check their pins.
# VIEWS_SPEF names the sign-off's parasitics (one file, or its parasitics folder) in place of a
# fresh extraction.
VIEWS_SPEF ?=
VIEWS_TABLE ?= $(CURDIR)/build/checks/pin_match_views.txt
VIEWS_RUN = VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_DIR=$(BUILD)/views VIEWS_SPEF=$(VIEWS_SPEF) FLOW_HOME=$(FLOW_HOME) \
	openroad -exit -no_init -threads $(NUM_CORES) flow/views.tcl
views:
	VIEWS_STEP=abstract $(VIEWS_RUN)
	VIEWS_STEP=SS $(VIEWS_RUN)
	VIEWS_STEP=TT $(VIEWS_RUN)
	VIEWS_STEP=FF $(VIEWS_RUN)
	CHECK_ODB=$(RESULTS)/6_final.odb CHECK_VIEWS=$(BUILD)/views CHECK_PIN_TABLE=$(VIEWS_TABLE) \
	  openroad -exit -no_init tests/pin_match.tcl

# Build every hand-off view of the final database into one folder with a manifest: the GDS, the
# abstract, the models, both netlists, the parasitics and the constraints of each corner, and the pin
# match. The last step times the hand-off constraints against the project's own.
HANDOFF ?= $(abspath $(BUILD)/../handoff)
handoff:
	HANDOFF_RESULTS=$(RESULTS) HANDOFF_DIR=$(HANDOFF) HANDOFF_THREADS=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
	  tclsh flow/handoff.tcl

# Copy the release views of a finished hand-off into views/ (or RELEASE_VIEWS_DIR), checked against
# its manifest
RELEASE_VIEWS_DIR ?= $(CURDIR)/views
RELEASE_VIEWS := tamworth_rms.lef pin_match.txt \
	$(foreach corner,ss tt ff,tamworth_rms_$(corner).lib tamworth_rms_$(corner)_early.lib) \
	$(foreach mode,func shift,$(foreach corner,ss tt ff,tamworth_rms_$(mode)_$(corner).sdc))
release-views:
	@test -s $(HANDOFF)/manifest.csv || { echo "release-views: $(HANDOFF) has no manifest, run make handoff"; exit 1; }
	@for name in $(RELEASE_VIEWS); do \
	  sum=$$(grep "^$$name," $(HANDOFF)/manifest.csv | awk -F, '{print $$NF}'); \
	  echo "$$sum  $(HANDOFF)/$$name" | sha256sum --quiet -c || { echo "release-views: $$name differs from the manifest"; exit 1; }; \
	done
	mkdir -p $(RELEASE_VIEWS_DIR)
	cp $(addprefix $(HANDOFF)/,$(RELEASE_VIEWS)) $(RELEASE_VIEWS_DIR)/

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

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_ARGS ?=
# The hand-off comes first, because the sign-off compares the committed views with it. The sign-off
# and the own checks run even when an earlier step fails, and the target fails after them.
signoff: finish
	status=0; \
	$(MAKE) handoff || status=1; \
	signoff run signoff/tamworth_rms.toml -j $(NUM_CORES) --out build/signoff/tamworth_rms $(SIGNOFF_ARGS) || status=1; \
	bash tests/own_checks.sh || status=1; \
	exit $$status

# Count the cells of every unit in a synthesis that keeps the hierarchy, into UNIT_COUNT_DIR
UNIT_COUNT_DIR ?= $(CURDIR)/build/unit_count
.PHONY: unit-count
unit-count:
	mkdir -p $(UNIT_COUNT_DIR)
	FLOW_HOME=$(FLOW_HOME) NUM_HYP=$(NUM_HYP) DONT_USE="$(DONT_USE)" \
	  yosys -q -l $(UNIT_COUNT_DIR)/unit_count.log -c flow/unit_count.tcl -- $(UNIT_COUNT_DIR)

# Formal checks of the mutant survivors, one script each
.PHONY: mutant-proofs
mutant-proofs:
	bash tests/mutant_equivalence/run.sh
