# Cell count at synthesis

lassign $argv report_file count_file

set report [open $report_file]
set text [read $report]
close $report

if {![regexp -line {^\s*(\d+)\s+\S+\s+cells$} $text -> cells]} {
  puts stderr "count_cells: no cell count in $report_file"
  exit 1
}
if {![regexp {Chip area for (?:top )?module '\\?tamworth_rms':\s+([0-9.]+)} $text -> area]} {
  puts stderr "count_cells: no chip area in $report_file"
  exit 1
}
set output [open $count_file w]
puts $output "cells $cells"
puts $output "area_um2 $area"
close $output
puts "synthesis: $cells cells, $area um2 with the SRAMs"
