# Tamworth-RMS build

NUM_CORES ?= 4
NUM_HYP ?= 5
FLOW_HOME ?= /opt/orfs/flow

# GRADE=1200 builds the 1.2 GHz grade from its own patched copy of the RTL, into its own folder
include flow/grade.mk
ifeq ($(GRADE),1200)
BUILD ?= $(CURDIR)/build/1200/flow
DESIGN_FILE ?= $(CURDIR)/grade/design_1200.json
GRADE_SOURCE_TARGET := grade-source
RELEASE_HANDOFF ?= $(CURDIR)/build/1200/handoff
RELEASE_VIEWS_DIR ?= $(CURDIR)/views/1200
POWER_SIGNOFF ?= $(CURDIR)/build/signoff/tamworth_rms_1200
POWER_OUT ?= $(CURDIR)/build/1200/power_split
endif
DESIGN_FILE ?= $(CURDIR)/design.json

BUILD ?= $(CURDIR)/build/flow
RESULTS := $(BUILD)/results

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
# The platform's *xp*_ASAP7* would also bar the kit's hold cells, so the weak cells are named one by one,
# and HB1xp67 to HB4xp67 stay usable in RVT only, where they give hold repair the most delay for the
# least leakage. DFFHQx4 is barred because it has no scan twin.
WEAK_CELLS := A2O1A1Ixp33 A2O1A1O1Ixp25 AOI211xp5 AOI21xp33 AOI21xp5 AOI221xp5 AOI222xp33 AOI22xp33 \
	AOI22xp5 AOI311xp33 AOI31xp33 AOI31xp67 AOI321xp33 AOI322xp5 AOI32xp33 AOI331xp33 AOI332xp33 \
	AOI333xp33 AOI33xp33 HAxp5 INVxp33 INVxp67 MAJIxp5 NAND2xp33 NAND2xp5 NAND2xp67 NAND3xp33 \
	NAND4xp25 NAND4xp75 NAND5xp2 NOR2xp33 NOR2xp67 NOR3xp33 NOR4xp25 NOR4xp75 NOR5xp2 O2A1O1Ixp33 \
	O2A1O1Ixp5 OAI211xp5 OAI21xp33 OAI21xp5 OAI221xp5 OAI222xp33 OAI22xp33 OAI22xp5 OAI311xp33 \
	OAI31xp33 OAI31xp67 OAI321xp33 OAI322xp33 OAI32xp33 OAI331xp33 OAI332xp33 OAI333xp33 OAI33xp33 \
	XNOR2xp5 XOR2xp5
DONT_USE := *x1p*_ASAP7* $(addsuffix _ASAP7*,$(WEAK_CELLS)) HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL \
	ICG* DFFHQx4*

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
	GRADE=$(GRADE) \
	DESIGN_FILE=$(DESIGN_FILE) \
	DONT_USE_CELLS="$(DONT_USE)" \
	ADDER_MAP_FILE=

.PHONY: synth floorplan place cts route finish eco scan-chains check-place timing picture views clean-flow
.PHONY: handoff release-views

# Rebuild from synthesis when the hypothesis count changes
$(BUILD)/num_hyp: FORCE
	@mkdir -p $(BUILD)
	@echo $(NUM_HYP) | cmp -s - $@ || echo $(NUM_HYP) > $@

synth: $(BUILD)/num_hyp $(GRADE_SOURCE_TARGET)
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

# Report setup timing at the slow corner, one mode a session: after placement on the estimate, or with
# TIMING_ODB=6_final.odb and TIMING_SPEF set in the environment, on the routed block's extracted wires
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

# Split the sign-off's power over the workload by kind of cell, and the standard cells' leakage at
# each corner by kind and Vt flavor
POWER_SIGNOFF ?= $(CURDIR)/build/signoff/tamworth_rms
POWER_OUT ?= $(CURDIR)/build/power_split
POWER_RUN = POWER_ODB=$(RESULTS)/6_final.odb POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_OUT=$(POWER_OUT) \
	openroad -exit -no_init flow/power_split.tcl
.PHONY: power-split
power-split:
	POWER_STEP=workload $(POWER_RUN)
	POWER_STEP=SS $(POWER_RUN)
	POWER_STEP=TT $(POWER_RUN)
	POWER_STEP=FF $(POWER_RUN)

# Build every hand-off view of the final database into one folder with a manifest: the GDS, the
# abstract, the models, both netlists, the parasitics and the constraints of each corner, and the pin
# match. The last step times the hand-off constraints against the project's own.
HANDOFF ?= $(abspath $(BUILD)/../handoff)
handoff:
	HANDOFF_RESULTS=$(RESULTS) HANDOFF_DIR=$(HANDOFF) HANDOFF_THREADS=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
	  tclsh flow/handoff.tcl

# Copy the release views of a finished hand-off, by default the ECO 1 block's into views/ and the
# grade's into views/1200 (or RELEASE_VIEWS_DIR), checked against its manifest
RELEASE_HANDOFF ?= $(CURDIR)/build/eco1/handoff
RELEASE_VIEWS_DIR ?= $(CURDIR)/views
RELEASE_VIEWS := tamworth_rms.lef pin_match.txt \
	$(foreach corner,ss tt ff,tamworth_rms_$(corner).lib tamworth_rms_$(corner)_early.lib) \
	$(foreach mode,func shift,$(foreach corner,ss tt ff,tamworth_rms_$(mode)_$(corner).sdc))
release-views:
	@test -s $(RELEASE_HANDOFF)/manifest.csv || { echo "release-views: $(RELEASE_HANDOFF) has no manifest, run make handoff"; exit 1; }
	@for name in $(RELEASE_VIEWS); do \
	  sum=$$(grep "^$$name," $(RELEASE_HANDOFF)/manifest.csv | awk -F, '{print $$NF}'); \
	  echo "$$sum  $(RELEASE_HANDOFF)/$$name" | sha256sum --quiet -c || { echo "release-views: $$name differs from the manifest"; exit 1; }; \
	done
	mkdir -p $(RELEASE_VIEWS_DIR)
	cp $(addprefix $(RELEASE_HANDOFF)/,$(RELEASE_VIEWS)) $(RELEASE_VIEWS_DIR)/

clean-flow:
	rm -rf $(BUILD)

FORCE:

# Checks of every landing: both testbenches, the abutted test and the 1.2 GHz grade through placement
.PHONY: ci
ci:
	bash tests/ci.sh

# Own checks on the routed block, and the whole sign-off from a clean checkout
.PHONY: checks signoff
checks:
	CHECK_GRADE=$(GRADE) CHECK_FLOW=$(BUILD) CHECK_HANDOFF=$(HANDOFF) CHECK_OUT=$(abspath $(BUILD)/../checks) \
	  $(if $(filter 1200,$(GRADE)),CHECK_RTL_PATCH="$(GRADE_PATCHES)" CHECK_RELEASE_VIEWS=$(CURDIR)/views) \
	  bash tests/own_checks.sh

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures
# The 1.0 GHz base is built and signed off from the RTL as it stands, and the 1.0 GHz block is built
# anew from ECO 1's patched copy and signed off with ECO 1's configuration. ECO 1's metal-only stage
# (make eco1) no longer runs here. The 1.2 GHz grade builds beside them from its own patched copy. Each grade runs at its own pinned thread count, because the router's result depends on it, and
# the two counts fill the machine's 15 cores. The hand-offs come before the sign-offs, because each
# compares its committed views with its hand-off, and the own checks run on both hand-off blocks. CI
# places only the grade, so the base's placed design gets the floorplan and scan check here. The
# crosstalk bound reports on ECO 1's block and holds the grade to 0 ps. Every step runs even when an
# earlier one fails, and the target fails after them.
SIGNOFF_ARGS ?=
BASE_CORES := 10
GRADE_CORES := 5
ECO1_FLOW := $(CURDIR)/build/eco1/flow
GRADE_LOG := $(CURDIR)/build/signoff-1200.log
.PHONY: signoff-1000 signoff-1200
signoff:
	mkdir -p build
	@echo "signoff: the 1.2 GHz grade's steps log to $(GRADE_LOG)"
	status=0; \
	$(MAKE) --no-print-directory signoff-1200 > $(GRADE_LOG) 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory signoff-1000 || status=1; \
	wait $$grade || { status=1; echo "signoff: the 1.2 GHz grade failed"; }; \
	grep -h '^SIGNOFF \|^checks: [0-9]' $(GRADE_LOG); \
	exit $$status

signoff-1000:
	status=0; \
	$(MAKE) finish NUM_CORES=$(BASE_CORES) || status=1; \
	$(MAKE) eco1-block NUM_CORES=$(BASE_CORES) || status=1; \
	$(MAKE) handoff BUILD=$(ECO1_FLOW) NUM_CORES=$(BASE_CORES) || status=1; \
	signoff run signoff/tamworth_rms.toml -j $(BASE_CORES) --out build/signoff/tamworth_rms $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/tamworth_rms_eco1.toml -j $(BASE_CORES) --out build/signoff/tamworth_rms_eco1 $(SIGNOFF_ARGS) || status=1; \
	CHECK_GRADE=1000 CHECK_FLOW=build/eco1/flow CHECK_HANDOFF=build/eco1/handoff CHECK_OUT=build/checks \
	  CHECK_RTL_PATCH=eco/eco1_rtl.patch \
	  bash tests/own_checks.sh || status=1; \
	openroad -exit -no_init -threads $(BASE_CORES) tests/floorplan_check.tcl || status=1; \
	$(MAKE) coupling-bound BOUND_ODB=$(ECO1_FLOW)/results/6_final.odb BOUND_OUT=build/eco1/coupling_bound NUM_CORES=$(BASE_CORES) || status=1; \
	exit $$status

signoff-1200:
	status=0; \
	$(MAKE) finish GRADE=1200 NUM_CORES=$(GRADE_CORES) || status=1; \
	$(MAKE) handoff GRADE=1200 NUM_CORES=$(GRADE_CORES) || status=1; \
	signoff run signoff/tamworth_rms_1200.toml -j $(GRADE_CORES) --out build/signoff/tamworth_rms_1200 $(SIGNOFF_ARGS) || status=1; \
	CHECK_GRADE=1200 CHECK_FLOW=build/1200/flow CHECK_HANDOFF=build/1200/handoff CHECK_OUT=build/checks/1200 \
	  CHECK_RTL_PATCH="$(GRADE_PATCHES)" CHECK_RELEASE_VIEWS=views \
	  bash tests/own_checks.sh || status=1; \
	$(MAKE) coupling-bound GRADE=1200 BOUND_ODB=build/1200/flow/results/6_final.odb BOUND_OUT=build/1200/coupling_bound BOUND_LIMIT_PS=0 NUM_CORES=$(GRADE_CORES) || status=1; \
	exit $$status

# Clock wire length by layer, trunk and leaves apart, of the final database or of LAYERS_ODB
LAYERS_ODB ?= $(RESULTS)/6_final.odb
.PHONY: clock-layers
clock-layers:
	LAYERS_ODB=$(LAYERS_ODB) openroad -exit -no_init flow/clock_layers.tcl

# Run the router's rule check over the whole routed block (RULE_ODB), sort its markers by type, layer
# and the nets on each side, measure the room around the trunk, and run the kit's deck on the GDS beside
# it (RULE_GDS) at every marker. RULE_REPORT and RULE_MARKERS read an earlier report instead.
RULE_ODB ?= $(RESULTS)/6_final.odb
RULE_GDS ?= $(basename $(RULE_ODB)).gds
RULE_OUT ?= $(BUILD)/rule_check
PYTHON_EXE ?= python3
.PHONY: rule-check
rule-check:
	RULE_ODB=$(abspath $(RULE_ODB)) RULE_OUT=$(abspath $(RULE_OUT)) \
	  $(if $(RULE_REPORT),RULE_REPORT=$(abspath $(RULE_REPORT)) RULE_MARKERS=$(RULE_MARKERS)) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/rule_check.tcl
	@if [ -s $(RULE_OUT)/rule_check_entries.tsv ] && [ $$(wc -l < $(RULE_OUT)/rule_check_entries.tsv) -gt 1 ]; then \
	  DECK_GDS=$(abspath $(RULE_GDS)) DECK_ENTRIES=$(abspath $(RULE_OUT))/rule_check_entries.tsv DECK_OUT=$(abspath $(RULE_OUT))/deck \
	    DECK_SOURCE=$(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc DECK_THREADS=$(NUM_CORES) \
	    $(PYTHON_EXE) flow/rule_check_deck.py; \
	else echo "rule-check: no router markers, the deck is not run"; fi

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

include eco/eco1.mk
include grade/grade.mk
include flow/eco1.mk
include flow/clock_coupling.mk
include flow/coupling_bound.mk
