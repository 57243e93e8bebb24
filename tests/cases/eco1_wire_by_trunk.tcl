# Changed net with an M4 wire 0.03 um above a clock trunk wire

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer M4]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set boxes [lsearch -all -inline -index 0 [layer_boxes [wire_shapes [$net getWire]]] $layer]
  if {[llength $boxes] > 0} {
    lassign [lindex $boxes 0] layer left bottom right top
    break
  }
}
set y [expr {$top + 30 + [$layer getWidth] / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [[$block findNet eco1_threshold_full] getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $left $y
$encoder addPoint [expr {$left + 500}] $y
$encoder end
puts "case: eco1_threshold_full runs on M4 0.03 um from [$net getName]"
