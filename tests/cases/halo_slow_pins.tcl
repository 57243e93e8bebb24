# Halo pins over budget

# Add 300 ps to the wire into one halo output pin and to the wire from one halo input pin
set block [ord::get_db_block]

set output_net [get_nets [[[$block findBTerm halo_e_out_valid] getNet] getName]]
set output_driver [get_pins -of_objects $output_net -filter "direction == output"]
set_assigned_delay -net -from $output_driver -to [get_ports halo_e_out_valid] 300

set input_net [get_nets [[[$block findBTerm halo_w_in_valid] getNet] getName]]
set input_loads [get_pins -of_objects $input_net -filter "direction == input"]
set_assigned_delay -net -from [get_ports halo_w_in_valid] -to $input_loads 300
