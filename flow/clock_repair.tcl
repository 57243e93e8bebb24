# Timing repair after the clock tree

# Read the constraints again, so that the port budgets follow the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)

repair_timing_helper
detailed_placement
check_placement

# Connect the supply pins of the clock and repair buffers
global_connect
