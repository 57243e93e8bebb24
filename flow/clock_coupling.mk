# Clock net coupling study

# Time the final database (or COUPLING_ODB) with every clock net's coupling as extracted, doubled and
# removed, then with the trunk's alone, at SS and FF
COUPLING_ODB ?= $(RESULTS)/6_final.odb
COUPLING_DIR ?= $(BUILD)/clock_coupling
.PHONY: clock-coupling
clock-coupling:
	COUPLING_ODB=$(abspath $(COUPLING_ODB)) COUPLING_DIR=$(abspath $(COUPLING_DIR)) COUPLING_THREADS=$(NUM_CORES) \
	  $(if $(COUPLING_CASE),COUPLING_CASE=$(abspath $(COUPLING_CASE))) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/clock_coupling.tcl
