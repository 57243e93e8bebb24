# Tamworth-RMS scan shift mode

set clk_period 10000

# The crossings keep the functional period's bound, since the shift period would exceed every grade's
# longest max delay
set crossing_delay $::env(CROSSING_DELAY)
source constraints/clocks.sdc

# Hold scan shift and test mode on
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/boundary.sdc
source constraints/derates.sdc

source /opt/signoff/sdc.tcl

# Give every data port a fifth of the shift period, since the functional budgets do not apply here
set test_budget 2000
source constraints/scan_ports.sdc
source constraints/shift_ports.sdc

source constraints/crossings.sdc
