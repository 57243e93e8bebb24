# Reroute study on a routed database

set odb $::env(STUDY_ODB)
set guides $::env(STUDY_GUIDES)
set net_name [expr {[info exists ::env(STUDY_NET)] ? $::env(STUDY_NET) : "net5704"}]
set clear [expr {[info exists ::env(STUDY_CLEAR_NDR)] && $::env(STUDY_CLEAR_NDR)}]
set iterations [expr {[info exists ::env(STUDY_ITERATIONS)] ? $::env(STUDY_ITERATIONS) : 1}]
set out [file normalize $::env(STUDY_OUT)]
file mkdir $out
set report $out/reroute_drc.rpt

# Load the routed database and the route stage's guides
read_db $odb
read_guides $guides
set block [ord::get_db_block]
set net [$block findNet $net_name]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "reroute_study: no routed net $net_name"
}

# Take the non-default rules off, if asked
set ruled {}
foreach candidate [$block getNets] {
  if {[$candidate getNonDefaultRule] ne "NULL"} {
    lappend ruled [$candidate getName]
    if {$clear} {
      $candidate setNonDefaultRule NULL
    }
  }
}
puts "reroute_study: [llength $ruled] nets with a non-default rule, [expr {$clear ? "taken off" : "kept"}]"

# Open the net and route it again, or sort the report of an earlier run (STUDY_REPORT)
if {[info exists ::env(STUDY_REPORT)]} {
  set report [file normalize $::env(STUDY_REPORT)]
} else {
  file delete $report
  global_route -start_incremental
  odb::dbWire_destroy [$net getWire]
  global_route -end_incremental
  detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
}
if {![file readable $report]} {
  error "reroute_study: the router wrote no report $report"
}

# Sort the misses by the nets beside them
# A miss counts as beside a ruled net when it lies within 0.2 um of one of that net's pins.
set file [open $report]
set text [read $file]
close $file
set entries [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\w+)} $text]
set listed [regexp -all {violation type:} $text]
if {[llength $entries] / 8 != $listed} {
  error "reroute_study: parsed [expr {[llength $entries] / 8}] of $listed misses in $report"
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set near_ruled 0
foreach {all type sources x1 y1 x2 y2 layer} $entries {
  set near {}
  foreach source $sources {
    if {![regsub {^net:} $source {} name] || $name ni $ruled} {
      continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
      set box [$iterm getBBox]
      if {$x1 <= [$box xMax] / $dbu + 0.2 && $x2 >= [$box xMin] / $dbu - 0.2 &&
          $y1 <= [$box yMax] / $dbu + 0.2 && $y2 >= [$box yMin] / $dbu - 0.2} {
        lappend near [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $near]} {
    incr near_ruled
  }
  puts "reroute_study: $type on $layer at ($x1, $y1): $sources[expr {[llength $near] ? " beside [join $near {, }]" : ""}]"
}
puts "reroute_study: $listed misses after iteration $iterations, $near_ruled of them beside a pin of a net with a non-default rule"
puts "FIGURE reroute_misses $listed"
puts "FIGURE reroute_misses_beside_ruled_pins $near_ruled"
