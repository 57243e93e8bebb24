# Control ring ports

set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]

set_input_delay {*}$outside -max 5000 $ring_inputs
set_output_delay {*}$outside -max 5000 $ring_outputs

# Neighboring instances' ring clocks may arrive 50 ps apart, so each side keeps 50 ps of extra hold.
set_input_delay {*}$outside -min -50 $ring_inputs
set_output_delay {*}$outside -min -50 $ring_outputs
