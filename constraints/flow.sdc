# Tamworth-RMS flow constraints

# The flow reads a copy of this file, so the files beside it are found through FLOW_SDC
set constraints [file dirname $::env(FLOW_SDC)]

set clk_period $::env(PIXEL_PERIOD)
set crossing_delay $::env(CROSSING_DELAY)
set halo_share $::env(HALO_SHARE)
source $constraints/clocks.sdc
source $constraints/boundary.sdc
source $constraints/derates.sdc

source /opt/signoff/sdc.tcl
source $constraints/pixel_ports.sdc
source $constraints/halo_ports.sdc
source $constraints/ring_ports.sdc

# Leave scan shift and test mode free, so that shift paths are timed and repaired at the functional clock
set test_budget 200
source $constraints/scan_ports.sdc
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $test_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

# Scan enable and test mode are static in the functional mode and switch only at the 10 ns shift clock,
# so their paths get the shift period here. Sign-off holds both by case analysis in each mode and times
# none of their paths.
set_max_delay 10000 -from [get_ports {scan_en test_mode}]

source $constraints/crossings.sdc
