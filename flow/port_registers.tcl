# Port registers

# Hold the halo and ring registers beside their pins
# Every west and east port is registered. Each register is locked on the row of its pin, just inside
# the core edge, so that global placement draws its logic towards it. The global placement hook unlocks
# them again for legalization.
source [file join [file dirname [info script]] netlist.tcl]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 0.54]
set locked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} {
    continue
  }
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst [port_registers $bterm] {
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] <= $pin_y && $pin_y < [$row_box yMax] && [$row_box xMin] == [$core xMin]} {
        break
      }
    }
    if {[$box xMin] == [$die xMin]} {
      set x [expr {[$core xMin] + $inset}]
    } else {
      set x [expr {[$core xMax] - $inset - [[$inst getMaster] getWidth]}]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus LOCKED
    incr locked
    set pin_y [expr {$pin_y + [[$row getSite] getHeight]}]
  }
}
puts "port registers: $locked halo and ring registers locked beside their pins"
