# West pins with the wrong layer and height

# Move the west halo valid output from M6 to M4 at the same offset
set box [lindex [[lindex [[[ord::get_db_block] findBTerm halo_w_out_valid] getBPins] 0] getBoxes] 0]
set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
place_pin -pin_name halo_w_out_valid -layer M4 -location [list 0 $y] -pin_size [list 0.2 0.024] -force_to_die_boundary

# Draw the west ring data pin twice as tall as its partner
set box [lindex [[lindex [[[ord::get_db_block] findBTerm ring_in_data] getBPins] 0] getBoxes] 0]
set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
place_pin -pin_name ring_in_data -layer M4 -location [list 0 $y] -pin_size [list 0.2 0.048] -force_to_die_boundary
