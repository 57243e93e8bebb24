# Scan ports

# Chain 15 runs on the ring clock and the others on the pixel clock
set pixel_scan_in {}
set pixel_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend pixel_scan_in "scan_in\[$chain\]"
  lappend pixel_scan_out "scan_out\[$chain\]"
}
set pixel_scan_in [get_ports $pixel_scan_in]
set pixel_scan_out [get_ports $pixel_scan_out]

set pixel_outside [at_mean_arrival clk]

set_input_delay {*}$pixel_outside -max $test_budget $pixel_scan_in
set_input_delay {*}$pixel_outside -min 0 $pixel_scan_in
set_output_delay {*}$pixel_outside -max $test_budget $pixel_scan_out
set_output_delay {*}$pixel_outside -min 0 $pixel_scan_out

set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max $test_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max $test_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]
