# Outline figures at the floorplan

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/results/2_floorplan.odb"}]

read_db $odb_file
puts "outline: $odb_file"
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "outline: case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[llength [$block getRows]] == 0 || [$core area] == 0} {
  puts "outline: FAIL the floorplan has no rows"
  exit 1
}

# Sum cells and macros
# Taps, fill and decap are left out, so the figure is the starting utilization of the logic.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area == 0.0} {
  puts "outline: FAIL the floorplan has no standard cells"
  exit 1
}

# Print the figures
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
foreach {name box} [list die $die core $core] {
  set width [ord::dbu_to_microns [$box dx]]
  set height [ord::dbu_to_microns [$box dy]]
  puts [format "FIGURE %s_width_um %.3f" $name $width]
  puts [format "FIGURE %s_height_um %.3f" $name $height]
  puts [format "FIGURE %s_area_um2 %.1f" $name [expr {[$box area] / $square}]]
  puts [format "FIGURE %s_aspect %.4f" $name [expr {$width / $height}]]
}
puts [format "FIGURE cell_area_um2 %.1f" [expr {$cell_area / $square}]]
puts [format "FIGURE macro_area_um2 %.1f" [expr {$macro_area / $square}]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / [$core area]}]
puts [format "FIGURE utilization_pct %.2f" $utilization]

# Hold the figures to the frozen outline
set failures 0
set die_size [format "%.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
set core_size [format "%.3f x %.3f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
foreach {name size expected} [list die $die_size "345.600 x 172.800" core $core_size "341.280 x 168.480"] {
  if {$size ne $expected} {
    puts "outline: FAIL $name $size um, frozen at $expected um"
    incr failures
  }
}
if {abs($utilization - 53.0) > 0.5} {
  puts [format "outline: FAIL utilization %.2f%%, more than half a point from 53%%" $utilization]
  incr failures
}
if {$failures > 0} {
  puts "outline: FAIL"
  exit 1
}
puts [format "outline: PASS die %s um, utilization %.2f%%" $die_size $utilization]
