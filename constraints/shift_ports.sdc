# Functional ports during scan shift

set pixel_outside [at_mean_arrival clk]
set pixel_inputs [get_ports {raw_* halo_w_in_* halo_e_in_*}]
set pixel_outputs [get_ports {bayer_* halo_w_out_* halo_e_out_*}]

set_input_delay {*}$pixel_outside -max $test_budget $pixel_inputs
set_input_delay {*}$pixel_outside -min 0 $pixel_inputs
set_output_delay {*}$pixel_outside -max $test_budget $pixel_outputs
set_output_delay {*}$pixel_outside -min 0 $pixel_outputs

set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max $test_budget [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max $test_budget [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]
