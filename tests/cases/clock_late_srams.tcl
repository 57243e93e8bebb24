# SRAM clocks late

# Set the wire into every SRAM clock pin to 150 ps, as if the macros hung at the end of a long branch
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_256x256" *] -filter "name == clk"] {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set_assigned_delay -net -from $driver -to $pin 150
}
