# Halo input between the two grades' shares

# Set the wire from the worst halo input to its registers to 60 ps, which takes the pin from about 224 ps
# to about 284 ps, inside the 1.0 GHz share of 350 ps and over the 1.2 GHz share of 250 ps.
set block [ord::get_db_block]
set input_net [get_nets [[[$block findBTerm {halo_e_in_pixel[0]}] getNet] getName]]
set input_loads [get_pins -of_objects $input_net -filter "direction == input"]
set_assigned_delay -net -from [get_ports {halo_e_in_pixel[0]}] -to $input_loads 60
