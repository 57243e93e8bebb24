# Tamworth-RMS functional mode

# The grade sets the pixel clock period, the crossings' bound and the halo share, in ps
set clk_period $::env(PIXEL_PERIOD)
set crossing_delay $::env(CROSSING_DELAY)
set halo_share $::env(HALO_SHARE)
source constraints/clocks.sdc

# Hold scan shift and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/boundary.sdc
source constraints/derates.sdc

source /opt/signoff/sdc.tcl
source constraints/pixel_ports.sdc
source constraints/halo_ports.sdc
source constraints/ring_ports.sdc

set test_budget 200
source constraints/scan_ports.sdc

source constraints/crossings.sdc
