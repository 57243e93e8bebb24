# Slow wire across a seam

# Set the wire from the west instance's east valid output to the middle instance's input buffer to 900 ps
set driver [get_pins -of_objects [get_nets u_west/halo_e_out_valid] -filter "direction == output"]
set load [get_pins -of_objects [get_nets u_middle/halo_w_in_valid] -filter "direction == input"]
set_assigned_delay -net -from $driver -to $load 900
