# Functional ports during scan shift

set pixel_outside [at_mean_arrival clk]
set raw_inputs [get_ports raw_*]
set bayer_outputs [get_ports bayer_*]
set halo_inputs [get_ports {halo_w_in_* halo_e_in_*}]
set halo_outputs [get_ports {halo_w_out_* halo_e_out_*}]

set_input_delay {*}$pixel_outside -max $test_budget [concat $raw_inputs $halo_inputs]
set_input_delay {*}$pixel_outside -min 0 $raw_inputs
set_output_delay {*}$pixel_outside -max $test_budget [concat $bayer_outputs $halo_outputs]
set_output_delay {*}$pixel_outside -min 0 $bayer_outputs

# The abutted neighbor's clock may arrive 50 ps apart in shift too, and the output side covers it as in
# the functional mode.
set_input_delay {*}$pixel_outside -min 0 $halo_inputs
set_output_delay {*}$pixel_outside -min -50 $halo_outputs

set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_outside -max $test_budget $ring_inputs
set_output_delay {*}$ring_outside -max $test_budget $ring_outputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -min -50 $ring_outputs
