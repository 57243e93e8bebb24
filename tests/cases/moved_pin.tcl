# West halo pin one track above its east partner

set bterm [[ord::get_db_block] findBTerm {halo_w_in_pixel[3]}]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2 + [$layer getPitch]}]]
set width [ord::dbu_to_microns [$layer getWidth]]
place_pin -pin_name {halo_w_in_pixel[3]} -layer [$layer getName] -location [list 0 $y] -pin_size [list 0.2 $width] \
  -force_to_die_boundary
