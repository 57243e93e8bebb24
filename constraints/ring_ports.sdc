# Control ring ports

set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]

set_input_delay {*}$outside -max 5000 $ring_inputs
set_output_delay {*}$outside -max 5000 $ring_outputs

# Neighboring instances' ring clocks may arrive 50 ps apart, and the output side covers it as on the
# halo links.
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -min -50 $ring_outputs
