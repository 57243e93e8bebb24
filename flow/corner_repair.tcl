# Corner spacing repair

# The detailed router leaves line ends of two nets on adjacent M2 and M3 tracks with their corners
# 19.7 nm apart, against the kit's 20 nm, along the edges of its work regions, and reports no
# violation. A fresh rule check over the die finds them, and the nets on both sides are routed again
# once. A second check then counts what is left and lists it in 5_3_corner_remaining.rpt: in the
# grade's first full run a second and third round left the same 2 of 16 corners where they were,
# because the router rebuilt the same wires, so more rounds gain nothing.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set route_args [list -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]

for {set round 1} {$round <= 2} {incr round} {

  # Check the rules over the die
  set report $::env(REPORTS_DIR)/5_3_corner_check_$round.rpt
  file delete $report
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report \
    -marker_name corner_check_$round
  if {![file readable $report]} {
    error "corner repair: the checker wrote no report $report"
  }
  set markers [[$block findMarkerCategory corner_check_$round] getMarkerCount]

  # Read every entry, and keep the corners between two signal nets
  set file [open $report]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set entries 0
  set corners 0
  set nets [dict create]
  set listed {}
  foreach {type_line source_line box_line} $lines {
    incr entries
    if {![regexp {^violation type: (.+)$} $type_line -> type] ||
        ![regexp {^\s*srcs:((?: \S+)*)\s*$} $source_line -> sources] ||
        ![regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $box_line]} {
      error "corner repair: unparsed entry $entries of $report"
    }
    if {$type ne "Corner Spacing"} {
      continue
    }
    set names {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
          lappend names [$net getName]
        }
      }
    }
    if {[llength [lsort -unique $names]] == 2} {
      incr corners
      lappend listed "$type_line\n$source_line\n$box_line"
      foreach name $names {
        dict set nets $name 1
      }
    }
  }
  if {$entries != $markers} {
    error "corner repair: read $entries entries of $markers markers in $report"
  }
  puts "corner repair: round $round, $markers markers, $corners corners between two nets"
  if {$corners == 0 || $round == 2} {
    set file [open $::env(REPORTS_DIR)/5_3_corner_remaining.rpt w]
    puts $file [join $listed \n]
    close $file
    puts "corner repair: $corners corners between two nets remain after [expr {$round - 1}] round, listed in 5_3_corner_remaining.rpt"
    break
  }

  # Route the nets on both sides again
  global_route -start_incremental
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args -output_drc $::env(REPORTS_DIR)/5_3_corner_route_$round.rpt
  global_connect
  puts "corner repair: [dict size $nets] nets routed again"
}
