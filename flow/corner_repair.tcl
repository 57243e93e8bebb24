# Corner spacing repair

# Read a checker report as type, sources and box
# A report cut at an entry boundary parses cleanly, so the caller compares the count with the markers.
proc corner_entries {report} {
  set file [open $report]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set entries {}
  foreach {type_line source_line box_line} $lines {
    if {![regexp {^violation type: (.+)$} $type_line -> type] ||
        ![regexp {^\s*srcs:((?: \S+)*)\s*$} $source_line -> sources] ||
        ![regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $box_line \
          -> x1 y1 x2 y2 layer]} {
      error "corner repair: unparsed entry [expr {[llength $entries] + 1}] of $report"
    }
    lappend entries [list $type [regexp -all -inline {\S+} $sources] [list $x1 $y1 $x2 $y2] $layer \
      "$type_line\n$source_line\n$box_line"]
  }
  return $entries
}

# Check the die
# Returns the marker count and the corners between two signal or clock nets. The report names a net
# exactly as the database does, escapes of bus indices included, so a name that the database does not
# hold stops the check.
proc corner_check {report marker_name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  file delete $report
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report \
    -marker_name $marker_name
  if {![file readable $report]} {
    error "corner repair: the checker wrote no report $report"
  }
  set category [$block findMarkerCategory $marker_name]
  set markers 0
  if {$category ne "NULL"} {
    set markers [$category getMarkerCount]
    odb::dbMarkerCategory_destroy $category
  }
  set entries [corner_entries $report]
  if {[llength $entries] != $markers} {
    error "corner repair: read [llength $entries] entries of $markers markers in $report"
  }

  set corners {}
  foreach entry $entries {
    lassign $entry type sources box layer text
    if {$type ne "Corner Spacing"} {
      continue
    }
    set names {}
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "corner repair: the database has no net $name, listed in $report"
      }
      if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        lappend names $name
      }
    }
    set names [lsort -unique $names]
    if {[llength $names] == 2} {
      lappend corners [list $layer [lmap value $box {expr {round($value * $dbu)}}] $names $text]
    }
  }
  return [list $markers $corners]
}

# Put a blocking wire over a marker
# The router reads obstructions and rules only when it first loads the design in a session, and the
# stage has loaded it by then, so an obstruction or a wider rule added here left the same corners. It
# does follow nets and wires that are added later. The blocking wire is a fixed wire of a net of its
# own, on the marker's layer along the preferred direction, that fills the gap between the two line
# ends and is long enough to keep the layer's minimum area.
proc corner_blocker {name layer_name box} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [$block getDefUnits]
  lassign $box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set area [expr {round([$layer getArea] * $dbu * $dbu)}]
  set net [odb::dbNet_create $block $name]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer FIXED
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set half [expr {max($x2 - $x1, ($area + [$layer getWidth] - 1) / [$layer getWidth]) / 2 + 1}]
    $encoder addPoint [expr {$x - $half}] $y 0
    $encoder addPoint [expr {$x + $half}] $y 0
  } else {
    set half [expr {max($y2 - $y1, ($area + [$layer getWidth] - 1) / [$layer getWidth]) / 2 + 1}]
    $encoder addPoint $x [expr {$y - $half}] 0
    $encoder addPoint $x [expr {$y + $half}] 0
  }
  $encoder end
  return $net
}

# Repair the corners between two nets in bounded rounds
# Every round routes the nets on both sides of each corner again. The router rebuilds the same wires
# for the same nets, so a corner that survived a round gets a blocking wire over its marker for the
# next round's route, which keeps both line ends the kit's spacing away. The blocking nets are removed
# after the route, so the database keeps none. A corner left after the last round or a router violation
# stops the stage.
proc corner_repair {stage {rounds 3}} {
  set block [ord::get_db_block]
  set reports $::env(REPORTS_DIR)
  set start [clock seconds]
  set seen [dict create]
  set placed {}
  set router 0
  set table [list [format "%-6s %8s %8s %6s %9s %8s %8s" Check Markers Corners Nets Blockers Router Seconds]]

  for {set round 0} {1} {incr round} {

    # Check the die
    set round_start [clock seconds]
    lassign [corner_check $reports/${stage}_corner_check_$round.rpt ${stage}_corner_$round] markers corners
    puts "corner repair: check $round of $stage, $markers markers, [llength $corners] corners between two nets"
    if {[llength $corners] == 0 || $round == $rounds} {
      lappend table [format "%-6d %8d %8d %6s %9s %8s %8d" $round $markers [llength $corners] - - - \
        [expr {[clock seconds] - $round_start}]]
      break
    }

    # Block the marker of every corner that survived a round
    set nets [dict create]
    set blockers {}
    foreach corner $corners {
      lassign $corner layer box names
      set key [list $layer $box {*}$names]
      if {[dict exists $seen $key]} {
        lappend blockers [corner_blocker corner_blocker_[llength $placed] $layer $box]
        lappend placed [format "%-5d %-6s %-34s %s" [expr {$round + 1}] $layer \
          [join [lmap value $box {format %.3f [expr {double($value) / [$block getDefUnits]}]}]] [join $names]]
        puts "corner repair: blocking wire on $layer at $box between [join $names { and }]"
      }
      dict set seen $key $round
      foreach name $names {
        dict set nets $name 1
      }
    }

    # Route the nets on both sides again
    foreach name [dict keys $nets] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set route_report $reports/${stage}_corner_route_[expr {$round + 1}].rpt
    file delete $route_report
    detailed_route -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1 -output_drc $route_report
    foreach blocker $blockers {
      odb::dbNet_destroy $blocker
    }
    set router [expr {[file exists $route_report] ? [llength [corner_entries $route_report]] : 0}]
    puts "corner repair: round [expr {$round + 1}] routed [dict size $nets] nets again with\
      [llength $blockers] blocking wires, $router router violations"
    lappend table [format "%-6d %8d %8d %6d %9d %8d %8d" $round $markers [llength $corners] [dict size $nets] \
      [llength $blockers] $router [expr {[clock seconds] - $round_start}]]
  }

  # Write what was done and what is left
  set seconds [expr {[clock seconds] - $start}]
  set lines [list "Corner repair of $stage: $round of at most $rounds rounds in $seconds s" "" {*}$table ""]
  lappend lines "Blocking wires, one round each" [format "%-5s %-6s %-34s %s" Round Layer Marker Nets]
  lappend lines {*}$placed ""
  lappend lines "Corners between two nets left: [llength $corners]" {*}[lmap corner $corners {lindex $corner 3}]
  set file [open $reports/${stage}_corner_repair.rpt w]
  puts $file [join $lines \n]
  close $file
  puts "corner repair: [llength $corners] corners left after $round rounds in $seconds s,\
    written to ${stage}_corner_repair.rpt"
  if {[llength $corners]} {
    error "corner repair: [llength $corners] corners between two nets are left after $round rounds"
  }
  if {$router} {
    error "corner repair: the router left $router violations in round $round"
  }
}
