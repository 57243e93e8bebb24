# Hand-off netlists and parasitics

set odb $::env(HANDOFF_ODB)
set folder $::env(HANDOFF_DIR)
set corners {SS TT FF}
file mkdir $folder/parasitics

read_db $odb
set block [ord::get_db_block]
puts "handoff_netlist: [$block getName] from $odb"

# Find the physical cells
# Fill, tap and decap cells have supply pins only.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
set physical [lsort $physical]
puts "handoff_netlist: physical cells [join $physical {, }]"

# Write the netlists
write_verilog -remove_cells $physical $folder/tamworth_rms.v
puts "handoff_netlist: wrote $folder/tamworth_rms.v"
write_verilog -include_pwr_gnd $folder/tamworth_rms_physical.v
puts "handoff_netlist: wrote $folder/tamworth_rms_physical.v"

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Write one SPEF a corner
# The kit has one set of extraction rules, so the sign-off extracts the same wires at every corner.
# Each corner still gets its file under the sign-off's name for it.
foreach corner $corners {
  write_spef $folder/parasitics/$corner.spef
  puts "handoff_netlist: wrote $folder/parasitics/$corner.spef"
}
