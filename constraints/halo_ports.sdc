# West and east halo links

set outside [at_mean_arrival clk]
set halo_inputs [get_ports {halo_w_in_* halo_e_in_*}]
set halo_outputs [get_ports {halo_w_out_* halo_e_out_*}]

set_input_delay {*}$outside -max 350 $halo_inputs
set_input_delay {*}$outside -min 0 $halo_inputs
set_output_delay {*}$outside -max 350 $halo_outputs
set_output_delay {*}$outside -min 0 $halo_outputs
