# Tamworth-RMS flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = tamworth_rms
export DESIGN_NICKNAME = tamworth_rms
export PLATFORM = asap7

# Speed grade
include $(FLOW_DIR)/grade.mk

# Design
# DESIGN_FILE names another design file, such as an ECO's, whose RTL is synthesized instead
NUM_HYP ?= 5
DESIGN_FILE ?= $(PROJECT_DIR)/design.json
RTL_LIST := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(DESIGN_FILE))
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_LIST))
export VERILOG_TOP_PARAMS = NUM_HYP $(NUM_HYP)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# Libraries and corners
# RVT comes first, so the flops, ties and hold buffers are RVT, and synthesis maps the logic from all
# three flavors against the clock period. Timing repair moves a cell to LVT or SLVT only where its path
# needs the speed.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = $(PIXEL_PERIOD)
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
# The trunk keeps SLVT buffers for the insertion delay, which reached 388 ps at SS with LVT ones. The
# leaves, most of the tree's buffers, are LVT BUFx6f over clusters at most 30 um across, which halved
# their count and cut the flops' skew at SS from 62 to 36 ps. A leaf takes at most 20 sinks, because
# one with 31 flops put its clock pins at 57.8 ps of slew at TT. The builder's own spacing rule is left
# off, and the post-tree hook gives the trunk a rule that its buffer pins can keep.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL \
  -root_buf BUFx12_ASAP7_75t_SL -sink_clustering_buffer BUFx6f_ASAP7_75t_L -sink_clustering_max_diameter 30 \
  -sink_clustering_size 20 -distance_between_buffers 60 -apply_ndr none
export CLOCK_BRANCH_BUFFER = BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
# After the tree, every gate goes to RVT, and setup repair speeds up the paths within this margin
export RVT_SETUP_MARGIN = 80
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
# The detailed router leaves line ends of two nets on adjacent M2 and M3 tracks with their corners
# 19.7 nm apart, against the kit's 20 nm, and does not count them. The grade checks the die after the
# detailed route and after the ECO round's own route, and repairs them. The 1.0 GHz base keeps the
# route that it was signed off with, so it sets neither variable.
ifeq ($(GRADE),1200)
export ROUTE_CORNER_REPAIR = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_after.tcl
endif

# ECO round and fill
# The round repairs hold with 5 ps of margin, on extracted wires that read the same worst hold as the
# sign-off's.
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl
export ECO_HOLD_MARGIN = 5

# 1.2 GHz grade closure
# Setup repair takes LVT before SLVT in every stage, and the global route's repair keeps 15 ps of setup
# for what the coupling bound takes at SS. The ECO round repairs setup and hold as the sign-off reads
# the wires, in up to two rounds. ECO_COUPLING_BOUND=corners on make's command line adds the round's
# repair under the coupling bound, whose route does not yet end clean (the bound's run record), with
# ECO_HOLD_BUFFER_LIMIT=933 and ECO_SETUP_UNDER_BOUND=SS as they were run there.
ifeq ($(GRADE),1200)
export VT_ORDER = 1
export ROUTE_SETUP_MARGIN = 15
export ECO_ROUNDS = 2
export ECO_SETUP_MARGIN = 3
endif

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/supply_rc.tcl
