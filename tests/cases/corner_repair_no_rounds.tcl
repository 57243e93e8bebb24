# Corner repair without a round

# Load the routed database as the route stage does, and check it without routing a net again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] .. .. flow corner_repair.tcl]
puts "case: corner repair of [file join $::env(RESULTS_DIR) 5_2_route.odb] with no round"
corner_repair 5_2_case 0
