# Rule check of the changed nets against the held wires

# The routing session holds every other net as special shapes, and the router keeps no corner-to-corner
# spacing against those: the first ECO 1 held eight M2 and M3 corners 20 nm rules apart. This session
# reads the spliced design, in which every net is ordinary again, checks the rules around the changed
# nets, and adds a keep-out for the next route at each miss that touches one of them.
read_db $::env(ECO1_OUT_ODB)
set block [ord::get_db_block]

# Read the changed nets and bound the cells that they join
set listed [dict create]
set file [open $::env(ECO1_NETS)]
foreach line [split [read $file] \n] {
  if {[llength $line] > 0} {
    dict set listed [string map {\\ {}} [lindex $line 0]] 1
  }
}
close $file
set bounds {}
dict for {name flag} $listed {
  set net [$block findNet [regsub -all {([][])} $name {\\\1}]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "eco1 drc: no net $name"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$bounds eq ""} {
      set bounds [list $x1 $y1 $x2 $y2]
    } else {
      lassign $bounds a b c d
      set bounds [list [expr {min($a, $x1)}] [expr {min($b, $y1)}] [expr {max($c, $x2)}] [expr {max($d, $y2)}]]
    }
  }
}
if {$bounds eq ""} {
  error "eco1 drc: the changed nets join no cell"
}
set margin [ord::microns_to_dbu 5.0]
lassign $bounds x1 y1 x2 y2
set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]

# Check the rules in that box
set report $::env(ECO1_DRC_REPORT)
file delete $report
drt::check_drc -box $box -output_file $report
if {![file readable $report]} {
  error "eco1 drc: the checker wrote no report $report"
}
set file [open $report]
set text [read $file]
close $file
set entries [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\w+)} $text]
set found [regexp -all {violation type:} $text]
if {[llength $entries] / 8 != $found} {
  error "eco1 drc: parsed [expr {[llength $entries] / 8}] of $found misses in $report"
}

# Keep the next route off each miss that touches a changed net
set grow 0.05
set keepouts [open $::env(ECO1_KEEPOUTS) a]
set touching 0
foreach {all type sources left bottom right top layer} $entries {
  # The report escapes brackets in net names, and the list reading of the sources line drops the
  # escapes, so both sides are compared without them.
  set names [lmap source $sources {string map {\\ {}} [regsub {^net:} $source {}]}]
  set ours [lmap name $names {expr {[dict exists $listed $name] ? $name : [continue]}}]
  puts "eco1 drc: $type on $layer at ($left, $bottom): $sources"
  if {[llength $ours] == 0} {
    continue
  }
  incr touching
  puts $keepouts [list $layer [ord::microns_to_dbu [expr {$left - $grow}]] [ord::microns_to_dbu [expr {$bottom - $grow}]] \
    [ord::microns_to_dbu [expr {$right + $grow}]] [ord::microns_to_dbu [expr {$top + $grow}]]]
}
close $keepouts
puts "eco1 drc: $found misses around the changed nets, $touching of them on a changed net"
puts "FIGURE eco1_drc_misses $touching"
set file [open $::env(ECO1_DRC_COUNT) w]
puts $file $touching
close $file
