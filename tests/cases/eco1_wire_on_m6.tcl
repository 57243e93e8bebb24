# Changed net with a via up to M6

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet eco1_threshold_full]
lassign [lindex [wire_shapes [$net getWire]] 0] kind object x y
foreach via [$tech getVias] {
  if {[[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
    break
  }
}
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint $x $y
$encoder addTechVia $via
$encoder addPoint $x [expr {$y + 1000}]
$encoder end
puts "case: [$net getName] goes up to M6 through [$via getName]"
