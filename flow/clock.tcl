# Clock tree

# Estimate clock wires on M5
# The platform's clock wire estimate (51 ohm/um) is for the lower layers, and the tree is routed from M4 up.
set_wire_rc -clock -layer M5


source [file join [file dirname [info script]] legalize.tcl]
