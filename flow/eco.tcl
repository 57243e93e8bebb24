# ECO round on the routed database

set edits $::env(ECO_EDITS)
set start $::env(RESULTS_DIR)/6_final.odb
set finish $::env(RESULTS_DIR)/7_eco.odb

foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $start
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the sign-off parasitics of each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

# Open the routing, apply the edits and legalize them
remove_fillers
global_route -start_incremental
source $edits
detailed_placement
check_placement

# Route what changed and fill again
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
write_db $finish
puts "eco: $edits applied, $finish written"
