# Clock tree insertion delay and skew

set script [file normalize [info script]]
cd [file dirname [file dirname $script]]
source tests/corner_liberty.tcl

set latency_limit 350.0
set skew_limit 80.0
set slew_limit 54.0
set slew_corner TT
set odb [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "build/flow/results/6_final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "[file rootname $odb].spef"}]

# Run each corner in a session of its own
if {![info exists ::env(CLOCK_CORNER)]} {
  set failed {}
  foreach corner {SS TT FF} {
    puts "clock_tree: starting $corner"
    set ::env(CLOCK_CORNER) $corner
    if {[catch {exec openroad -no_init -exit -threads 4 $script >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  if {[llength $failed] > 0} {
    puts "clock_tree: FAIL at [join $failed {, }]"
    exit 1
  }
  puts "clock_tree: PASS at SS, TT and FF, clock pin slew judged at $slew_corner"
  exit 0
}
set corner $::env(CLOCK_CORNER)

# Stop with a failure that names the cause
proc give_up {message} {
  global corner
  puts "clock_tree: $corner: $message"
  puts "clock_tree: $corner FAIL"
  exit 1
}

# Return the edge (rise or fall) on which a register clock pin launches
proc active_edge {pin} {
  set edge rise
  set arcs [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$arcs has_next]} {
    set arc [$arcs next]
    if {[$arc role] eq "Reg Clk to Q"} {
      set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
      break
    }
  }
  $arcs finish
  return $edge
}

# Return {clock seconds} pairs, the latest arrival of each clock at a pin
proc arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator [active_edge $pin] max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# Print one group of sinks and return its maximum latency and skew
proc summarize {label latencies} {
  global corner
  if {[llength $latencies] == 0} {
    puts [format "clock_tree: %s %-18s no pins" $corner $label]
    return {}
  }
  set sorted [lsort -real $latencies]
  set minimum [lindex $sorted 0]
  set maximum [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set skew [expr {$maximum - $minimum}]
  puts [format "clock_tree: %s %-18s %5d pins  latency min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" \
    $corner $label [llength $latencies] $minimum $mean $maximum $skew]
  return [list $maximum $skew]
}

# Load the block at one corner
if {![file readable $odb]} {
  give_up "cannot read the database $odb"
}
if {[catch {read_corner_liberty $corner} message]} {
  give_up $message
}
read_db $odb
puts "clock_tree: $corner: database $odb"

set clock_loads [llength [[[ord::get_db_block] findNet clk] getITerms]]
if {$clock_loads > 64} {
  give_up "no clock tree, clk drives $clock_loads pins"
}
set ::clock_tree_built 1

if {$spef eq "estimate"} {
  source [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock_tree: $corner: note: wires estimated from placement, clock wires as M5"
} elseif {[file readable $spef]} {
  read_spef $spef
  puts "clock_tree: $corner: parasitics from $spef"
} else {
  give_up "cannot read the parasitics $spef (CLOCK_SPEF=estimate takes placement estimates)"
}

if {[catch {read_sdc constraints/func.sdc} message]} {
  give_up "constraints/func.sdc: $message"
}
set_propagated_clock [all_clocks]

# Time the tree without on-chip variation, so that the figures are the tree's own
# The constraints' driving cell on the clock port stays in, since it sets the root buffer's input slew.
unset_timing_derate
puts "clock_tree: $corner: derates removed, latency counted from the clock edge at the port"

if {[info exists ::env(CLOCK_CASE)]} {
  puts "clock_tree: $corner: case $::env(CLOCK_CASE)"
  source $::env(CLOCK_CASE)
}

# Collect the latency of every register and SRAM clock pin
sta::worst_slack_cmd max
set sram_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend sram_masters [$master getName]
    }
  }
}
set latencies {}
set unclocked 0
set worst_slew {0 none}
set time_scale [expr {[sta::unit_scale time] * 1e12}]
foreach pin [sta::all_registers -clock_pins] {
  set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters ? "srams" : "flops"}]
  set slew [expr {[get_property $pin slew_max] * $time_scale}]
  if {$slew > [lindex $worst_slew 0]} {
    set worst_slew [list $slew [get_full_name $pin]]
  }
  set found [arrivals $pin]
  if {[dict size $found] == 0} {
    incr unclocked
    continue
  }
  dict for {clock time} $found {
    dict lappend latencies $clock,$kind [expr {$time * 1e12}]
  }
}
if {$unclocked > 0} {
  puts "clock_tree: $corner: note: $unclocked register clock pins see no propagated clock"
}

# Judge each clock with its flops and SRAMs together
set failures 0
foreach clock {clk ring_clk} {
  set flops [expr {[dict exists $latencies $clock,flops] ? [dict get $latencies $clock,flops] : {}}]
  set srams [expr {[dict exists $latencies $clock,srams] ? [dict get $latencies $clock,srams] : {}}]
  if {[llength $flops] + [llength $srams] == 0} {
    give_up "$clock reaches no register"
  }
  summarize "$clock flops" $flops
  summarize "$clock SRAMs" $srams
  lassign [summarize "$clock all" [concat $flops $srams]] maximum skew
  if {$maximum > $latency_limit} {
    puts [format "clock_tree: %s %s insertion delay %.1f ps is over %.0f ps" $corner $clock $maximum $latency_limit]
    incr failures
  }
  if {$skew > $skew_limit} {
    puts [format "clock_tree: %s %s skew %.1f ps is over %.0f ps" $corner $clock $skew $skew_limit]
    incr failures
  }
}

# Judge the slew at every register and SRAM clock pin at the typical corner, and print it at the others
lassign $worst_slew slew slew_pin
set verdict [expr {$corner ne $slew_corner ? "not judged at $corner" : $slew > $slew_limit ? "over" : "within"}]
puts [format "clock_tree: %s clock pin slew at most %.1f ps (%s), limit %.0f ps at %s, %s" \
  $corner $slew $slew_pin $slew_limit $slew_corner $verdict]
if {$corner eq $slew_corner && $slew > $slew_limit} {
  incr failures
}

if {$failures > 0} {
  puts "clock_tree: $corner FAIL"
  exit 1
}
puts "clock_tree: $corner PASS"
exit 0
