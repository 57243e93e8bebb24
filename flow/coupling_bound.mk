# Crosstalk bound check

# Time a routed block (BOUND_ODB) at SS and FF in both modes with its extracted wires read once, then with
# every coupling capacitor removed on the early paths and doubled on the late ones, and three abutted
# instances under the same bound. BOUND_LIMIT_PS fails any slack below it; without it the check reports.
BOUND_ODB ?= $(RESULTS)/6_final.odb
BOUND_OUT ?= $(BUILD)/coupling_bound
BOUND_LIMIT_PS ?=
.PHONY: coupling-bound
coupling-bound:
	BOUND_ODB=$(abspath $(BOUND_ODB)) BOUND_OUT=$(abspath $(BOUND_OUT)) BOUND_LIMIT_PS=$(BOUND_LIMIT_PS) \
	  BOUND_THREADS=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
	  $(if $(BOUND_NETLIST),BOUND_NETLIST=$(abspath $(BOUND_NETLIST))) $(if $(BOUND_CASE),BOUND_CASE=$(abspath $(BOUND_CASE))) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/coupling_bound.tcl
