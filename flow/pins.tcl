# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# List the port bits whose names match, in bit order
proc port_bits {args} {
  set bits {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[(\d+)\]$} $name -> index
        lappend matched [list $name [expr {[info exists index] ? $index : 0}]]
        unset -nocomplain index
      }
    }
    foreach entry [lsort -integer -index 1 $matched] {
      lappend bits [lindex $entry 0]
    }
  }
  return $bits
}

# Snap a coordinate to the nearest routing track of a layer
proc on_track {layer coordinate} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set dbu [ord::microns_to_dbu $coordinate]
  set index [expr {round(double($dbu - $origin) / $step)}]
  return [ord::dbu_to_microns [expr {$origin + $index * $step}]]
}

# Place a row of pins centered on a point of one edge, alternating between two layers
# Returns the layer and the coordinate along the edge of each pin, for their partners.
proc place_row {names edge center pitch layers} {
  set placed {}
  set first [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
  set die [[ord::get_db_block] getDieArea]
  set right [ord::dbu_to_microns [$die xMax]]
  set top [ord::dbu_to_microns [$die yMax]]
  foreach name $names {
    set layer [lindex $layers [expr {[llength $placed] % [llength $layers]}]]
    set along [on_track $layer [expr {$first + $pitch * [llength $placed]}]]
    set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    switch $edge {
      south { set location [list $along 0]; set size [list $width 0.2] }
      north { set location [list $along $top]; set size [list $width 0.2] }
      west { set location [list 0 $along]; set size [list 0.2 $width] }
      east { set location [list $right $along]; set size [list 0.2 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed [list $layer $along]
  }
  return $placed
}

# Place pins at the spots of their partners on the opposite edge
proc place_partners {names edge spots} {
  set die [[ord::get_db_block] getDieArea]
  set right [ord::dbu_to_microns [$die xMax]]
  foreach name $names spot $spots {
    lassign $spot layer along
    set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    set x [expr {$edge eq "west" ? 0 : $right}]
    place_pin -pin_name $name -layer $layer -location [list $x $along] -pin_size [list 0.2 $width] \
      -force_to_die_boundary
  }
}

set middle [expr {$die_width / 2.0}]
set vertical {M5 M7}
set horizontal {M4 M6}
set pitch 0.96

# Raw input over the line store
place_row [port_bits raw_pixel* raw_valid raw_line_start raw_frame_start] north $middle $pitch $vertical

# Clock at the south middle, with the Bayer output to its west and the resets and test controls to its east
place_row {clk} south $middle $pitch {M5}
place_row [port_bits bayer_pixel* bayer_valid bayer_line_start bayer_frame_start] south \
  [expr {$middle - 10.0}] $pitch $vertical
place_row {rst_n ring_clk ring_rst_n scan_en test_mode} south [expr {$middle + 6.0}] $pitch $vertical

# Scan chain ports in pairs, eight on each side of the centre
set chains [llength [port_bits scan_in*]]
set side [expr {$chains / 2}]
set reach [expr {$middle - 25.0 - $core_left}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set slot [expr {$chain % $side}]
  if {$chain < $side} {
    set x [expr {$core_left + $reach * ($slot + 0.5) / $side}]
  } else {
    set x [expr {$middle + 25.0 + $reach * ($slot + 0.5) / $side}]
  }
  place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south $x $pitch $vertical
}

# Halo and ring pins in the middle of the south half, each west pin at its east partner's offset and layer
set sram_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_height [expr {max($sram_height, [ord::dbu_to_microns [[$inst getMaster] getHeight]])}]
  }
}
set core_top [ord::dbu_to_microns [$core yMax]]
set south_middle [expr {($core_bottom + $core_top - $sram_height) / 2.0}]
set west_names [port_bits ring_in_data ring_in_shift ring_in_update halo_w_out_pixel* halo_w_out_valid \
  halo_w_in_pixel* halo_w_in_valid]
set east_names [port_bits ring_out_data ring_out_shift ring_out_update halo_e_in_pixel* halo_e_in_valid \
  halo_e_out_pixel* halo_e_out_valid]
set spots [place_row $west_names west $south_middle $pitch $horizontal]
place_partners $east_names east $spots

puts "pins: [llength [$block getBTerms]] ports placed on a [format %.3f $die_width] x [format %.3f $die_height] um die"
