# Tamworth-RMS flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = tamworth_rms
export DESIGN_NICKNAME = tamworth_rms
export PLATFORM = asap7

# Design
NUM_HYP ?= 5
RTL_LIST := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_DIR)/design.json)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_LIST))
export VERILOG_TOP_PARAMS = NUM_HYP $(NUM_HYP)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# Libraries and corners
# LVT comes first because the first flavor gives the flops and clock buffers. RVT is read only for the
# ports' driving cell (BUFx2_ASAP7_75t_R), and the Makefile bars its cells from use.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_vias.tcl

# Placement
export PLACE_DENSITY = 0.60
# Buffers on the nets along the SRAM clock gates, at the top of the pin channels, can land over an SRAM,
# up to half its width from a row, so detailed placement may move a cell that far.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 400}
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# Clock tree
# SLVT buffers keep the insertion delay under 350 ps at SS, where LVT ones reached 390 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL -distance_between_buffers 60
export CLOCK_BRANCH_BUFFER = BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export HOLD_SLACK_MARGIN = 10

# Repair slew inside the limit
# The extracted wires put four scan-enable pins 1 ps over the limit that the flow's estimate had passed.
export SLEW_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_after.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/legalize.tcl

# ECO round and fill
# The round repairs hold with 5 ps of margin. Its extracted wires read the same worst hold as the
# sign-off's, but once it changes a cell it routes every net again, which can move a slack by a few ps.
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl
export ECO_HOLD_MARGIN = 5

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/supply_rc.tcl
