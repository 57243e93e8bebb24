# Tamworth-RMS timing views

set clk_period $::env(PIXEL_PERIOD)
set crossing_delay $::env(CROSSING_DELAY)
source constraints/clocks.sdc

# Hold scan shift and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The port drivers, loads and budgets of the functional mode are left out, because the model's arcs
# begin and end at the ports. A driving cell would add its own delay, about 25 ps, to every arc, and
# budgets referenced to a register clock pin shift the clock-to-output arcs by about 14 ps.
# The model takes no derate, so the chip's constraints apply their own.

source constraints/crossings.sdc
