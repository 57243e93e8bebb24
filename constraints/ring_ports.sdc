# Control ring ports

set outside [at_mean_arrival ring_clk]

set_input_delay {*}$outside -max 5000 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]
