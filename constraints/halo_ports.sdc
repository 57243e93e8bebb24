# West and east halo links

set outside [at_mean_arrival clk]
set halo_inputs [get_ports {halo_w_in_* halo_e_in_*}]
set halo_outputs [get_ports {halo_w_out_* halo_e_out_*}]

# Each side of the abutment may spend 350 ps of the 1,000 ps cycle. Writing the neighbor's share as
# 620 ps (1,000 - 350 - 30 of uncertainty) holds this side to its own 350 ps.
set_input_delay {*}$outside -max 620 $halo_inputs
set_output_delay {*}$outside -max 620 $halo_outputs

# Neighboring instances' clocks may arrive 50 ps apart, so each side keeps 50 ps of extra hold.
set_input_delay {*}$outside -min -50 $halo_inputs
set_output_delay {*}$outside -min -50 $halo_outputs
