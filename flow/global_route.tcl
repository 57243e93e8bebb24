# Global route

source [file join [file dirname [info script]] legalize.tcl]

# Repair hold with a wider margin
# The global router's parasitics read hold up to 17 ps better than the extracted wires at the SRAM data
# inputs, so a 10 ps margin here left 38 endpoints short after detailed routing.
set ::env(HOLD_SLACK_MARGIN) 25
