# Global route

source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] vt_order.tcl]

# Repair hold with a margin by class of endpoint
# The global router's parasitics read hold up to 17 ps better than the extracted wires at the SRAM data
# inputs, so a 10 ps margin here left 38 of them short after detailed routing. Register and scan links
# came within the 10 ps, and a 25 ps margin on every endpoint put 6,805 buffers on links that meet hold,
# most of them scan links at 15 to 25 ps. The SRAM clock pins carry 15 ps more hold uncertainty for this
# repair only, which the stage's last hook takes off again.
set ::env(HOLD_SLACK_MARGIN) 10
if {[info exists ::env(ROUTE_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)
}
set ::sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"] -filter "name == clk"]
set_clock_uncertainty -hold 23 $::sram_clock_pins
puts "global route: hold uncertainty 23 ps on [llength $::sram_clock_pins] SRAM clock pins"
