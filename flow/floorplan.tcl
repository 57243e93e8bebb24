# Floorplan outline

# Swap in the scan flops first, so that the outline is sized for them
source [file join [file dirname [info script]] scan.tcl]
scan_swap

# Sum cell and SRAM area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# Set the frozen outline
# The die was sized with the RTL frozen, twice as wide as tall with cells and SRAMs at 53% of the core,
# and its height steps by 2.16 um (8 rows, 45 M4 tracks) above the SRAMs' rows. It is fixed here, so that
# a change in synthesis or in the cell choice moves neither the SRAM columns nor any pin. The outline
# check reports the utilization against it.
set die_width 345.6
set die_height 172.8
set margin 2.16
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set expected [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2, SRAMs %.1f um2" $cell_area $macro_area]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height $expected]
