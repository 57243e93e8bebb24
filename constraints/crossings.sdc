# Clock-domain crossings and reset inputs

# Ring to pixel domain
# The request enters the pixel domain through a synchronizer, and the holding register is copied only on
# the synchronized request, so only the wire and logic delay of these paths is bounded.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Pixel to ring domain
# The acknowledge and reload request enter the ring domain through synchronizers, so only the wire and
# logic delay of these paths is bounded.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Reset inputs
# Both resets are asserted asynchronously and released through a synchronizer in each domain they reach,
# so only the delay to those synchronizers is bounded. In test mode the ports drive the resets directly,
# under the same bound.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The resets have no clock at the port, so they have no hold relation either
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
