# Raw input and Bayer output

set outside [at_mean_arrival clk]

# North raw input
set_input_delay {*}$outside -max 400 [get_ports raw_*]
set_input_delay {*}$outside -min 0 [get_ports raw_*]

# South Bayer output
set_output_delay {*}$outside -max 450 [get_ports bayer_*]
set_output_delay {*}$outside -min 0 [get_ports bayer_*]
