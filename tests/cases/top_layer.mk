# Flow settings that let signals onto M8

export FLOORPLAN_UTILIZATION = 0.53
export FLOORPLAN_ASPECT = 2.0
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
