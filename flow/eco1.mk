# ECO 1 on the base's routed database

# ECO1_BASE is the base's results folder, with its 6_final.odb and 6_final.sdc
ECO1_BASE ?= $(RESULTS)
ECO1_BUILD ?= $(CURDIR)/build/eco1/flow
ECO1_THREADS := 4

# The changed nets route on M2 to ECO1_TOP_LAYER, and M6 up keep the base's wires
ECO1_TOP_LAYER ?= M5

# A route that keeps a violation past this many passes fails, since each later pass of the router
# grows its windows and took 10 minutes here
ECO1_ROUTE_ITERATIONS ?= 20

ECO1_FILES = ECO1_NETS=$(RESULTS)/eco1_nets.txt \
	ECO1_NETLIST_ODB=$(RESULTS)/eco1_netlist.odb \
	ECO1_NETLIST_DEF=$(RESULTS)/eco1_netlist.def \
	ECO1_WIRES=$(RESULTS)/eco1_wires.txt \
	ECO1_CONNECTIONS=$(BUILD)/reports/eco1_connections.txt \
	ECO1_ROUTE_REPORT=$(BUILD)/reports/eco1_route.txt \
	ECO1_ROUTE_DRC=$(BUILD)/reports/eco1_route_drc.rpt \
	ECO1_KEEPOUTS=$(RESULTS)/eco1_keepouts.txt \
	ECO1_DRC_REPORT=$(BUILD)/reports/eco1_drc.rpt \
	ECO1_DRC_COUNT=$(RESULTS)/eco1_drc_count.txt \
	ECO1_TOP_LAYER=$(ECO1_TOP_LAYER) \
	ECO1_ROUTE_ITERATIONS=$(ECO1_ROUTE_ITERATIONS)
ECO1_MAKE = $(MAKE) --no-print-directory NUM_CORES=$(ECO1_THREADS)

.PHONY: eco1 eco1-stages eco1-check eco1-check-stage eco1-development-base eco1-development-stages

# Edit the netlist, route the changed nets with every other wire held, splice, check, then write the
# final database, GDS, reports and scan chains as the base's finish does
eco1:
	$(ECO1_MAKE) BUILD=$(abspath $(ECO1_BUILD)) ECO1_BUILD=$(abspath $(ECO1_BUILD)) ECO1_BASE=$(abspath $(ECO1_BASE)) eco1-stages

eco1-stages:
	@test "$(abspath $(BUILD))" = "$(abspath $(ECO1_BUILD))" -a "$(abspath $(ECO1_BASE))" != "$(abspath $(RESULTS))" || \
	  { echo "eco1: run make eco1, which builds into ECO1_BUILD"; exit 1; }
	@mkdir -p $(RESULTS) $(BUILD)/reports
	rm -f $(RESULTS)/eco1_* $(RESULTS)/6_*
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=eco1_1_edit $(ECO1_FILES) \
	  ECO1_BASE_ODB=$(ECO1_BASE)/6_final.odb
# Route, splice and check the rules up to four rounds, each keeping the next route off the misses of
# the last, since the held wires carry no corner spacing in the routing session
	@for round in 1 2 3 4; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1_route.tcl RUN_LOG_NAME_STEM=eco1_2_route_$$round $(ECO1_FILES) || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1_splice.tcl RUN_LOG_NAME_STEM=eco1_3_splice_$$round $(ECO1_FILES) \
	    ECO1_OUT_ODB=$(RESULTS)/6_1_fill.odb || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1_drc.tcl RUN_LOG_NAME_STEM=eco1_3_drc_$$round $(ECO1_FILES) \
	    ECO1_OUT_ODB=$(RESULTS)/6_1_fill.odb || exit 1; \
	  if [ "$$(cat $(RESULTS)/eco1_drc_count.txt)" = 0 ]; then echo "eco1: rules met after round $$round"; break; fi; \
	  if [ $$round = 4 ]; then echo "eco1: rule misses remain after round $$round"; exit 1; fi; \
	done
	$(MAKE) --no-print-directory eco1-check-stage
	cp $(ECO1_BASE)/6_final.sdc $(RESULTS)/6_1_fill.sdc
	cp $(ECO1_BASE)/6_final.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report do-gds
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_chains.tcl RUN_LOG_NAME_STEM=scan_chains

# Check the ECO's database against the base again (ECO1_CASE names a case that alters it first)
eco1-check:
	$(ECO1_MAKE) BUILD=$(abspath $(ECO1_BUILD)) ECO1_BASE=$(abspath $(ECO1_BASE)) eco1-check-stage

eco1-check-stage:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1_check.tcl RUN_LOG_NAME_STEM=eco1_4_check $(ECO1_FILES) \
	  ECO1_BASE_ODB=$(ECO1_BASE)/6_final.odb ECO1_FINAL_ODB=$(RESULTS)/6_1_fill.odb \
	  $(if $(ECO1_CASE),ECO1_CASE=$(abspath $(ECO1_CASE)))

# Make a development base with spare clusters from a routed base without them
# (ECO1_DEVELOPMENT_SOURCE names its results folder), for make eco1 ECO1_BASE=build/eco1_development/results
ECO1_DEVELOPMENT_BASE ?= $(CURDIR)/build/eco1_development
eco1-development-base:
	$(ECO1_MAKE) BUILD=$(abspath $(ECO1_DEVELOPMENT_BASE)) ECO1_DEVELOPMENT_SOURCE=$(abspath $(ECO1_DEVELOPMENT_SOURCE)) \
	  eco1-development-stages

eco1-development-stages:
	@test -n "$(ECO1_DEVELOPMENT_SOURCE)" || { echo "eco1: set ECO1_DEVELOPMENT_SOURCE"; exit 1; }
	@mkdir -p $(RESULTS) $(BUILD)/reports
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/eco1_development_base.tcl RUN_LOG_NAME_STEM=eco1_development_base \
	  $(ECO1_FILES) ECO1_DEVELOPMENT_SOURCE=$(ECO1_DEVELOPMENT_SOURCE)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1_route.tcl RUN_LOG_NAME_STEM=eco1_development_route $(ECO1_FILES)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1_splice.tcl RUN_LOG_NAME_STEM=eco1_development_splice $(ECO1_FILES) \
	  ECO1_OUT_ODB=$(RESULTS)/6_final.odb
	cp $(ECO1_DEVELOPMENT_SOURCE)/6_final.sdc $(RESULTS)/6_final.sdc

# Draw the changed nets' wires and the cells around them
.PHONY: eco1-picture
eco1-picture:
	PICTURE_ODB=$(ECO1_BUILD)/results/6_final.odb PICTURE_BOXES=$(ECO1_BUILD)/eco1_boxes.txt \
	  ECO1_NETS=$(ECO1_BUILD)/results/eco1_nets.txt openroad -exit -no_init -threads $(ECO1_THREADS) flow/eco1_picture.tcl
	PICTURE_BOXES=$(ECO1_BUILD)/eco1_boxes.txt PICTURE_PNG=$(ECO1_BUILD)/eco1.png klayout -b -r flow/eco1_picture.py
