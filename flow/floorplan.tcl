# Floorplan outline

# Swap in the scan flops first, so that the outline is sized for them
source [file join [file dirname [info script]] scan.tcl]
scan_swap

# Sum cell and SRAM area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set macro_height [expr {max($macro_height, $height)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# Solve for the die height
# The die is twice as wide as tall, and the core, one margin inside it, holds the area at the target utilization.
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Round the core height to whole steps above the SRAMs
# The SRAMs stand at the top of the core, less than a row below its edge. Steps of 2.16 um (8 rows,
# 45 M4 tracks) from the bottom margin keep their lower edge on the row grid and their M4 pins on the
# M4 tracks.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set row_height [ord::dbu_to_microns [$site getHeight]]
  }
}
set sram_rows [expr {ceil($macro_height / $row_height - 1e-6) * $row_height}]
set step 2.16
set steps [expr {round(($die_height - 2.0 * $margin - $sram_rows) / $step)}]
set core_height [expr {$sram_rows + $steps * $step}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {$aspect * $die_height}]
set core_width [expr {$die_width - 2.0 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set expected [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2, SRAMs %.1f um2" $cell_area $macro_area]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height $expected]
