# After detailed route

source [file join [file dirname [info script]] corner_repair.tcl]

# Repair the corners between two nets where the grade asks for it
if {[info exists ::env(ROUTE_CORNER_REPAIR)] && $::env(ROUTE_CORNER_REPAIR)} {
  corner_repair 5_2_route
}
