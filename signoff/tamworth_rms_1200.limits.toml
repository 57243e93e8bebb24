# Tamworth-RMS 1.2 GHz speed grade sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.833

# Pixel clock, 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Control ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# North raw input
[[timing.port]]
name = "raw_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# South Bayer output
[[timing.port]]
name = "bayer_*"
modes = ["func"]
output_ns = [0.0, 0.450]

# West and east halo links
[[timing.port]]
name = "halo_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

# Control ring, west in and east out
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM at 1.5 mW at 1.0 GHz, scaled to 1.2 GHz
[power]
macro_mw.fakeram7_256x256 = 1.8

# Sustained workload throughput, one pixel per clock
[[goal]]
figure = "bench_pixels_per_kclock"
min = 1000

# North input to south output, six line times plus 48 clocks
[[goal]]
figure = "bench_latency_clocks"
max = 15408

# Outline of the 1.0 GHz block, 345.6 x 172.8 um, so that either grade drops into the array
[[goal]]
figure = "die_area_um2"
min = 59719
max = 59720
