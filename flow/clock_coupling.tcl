# Clock net coupling study

set script [file normalize [info script]]
cd [file dirname [file dirname $script]]
source tests/corner_liberty.tcl
source flow/coupled_parasitics.tcl

set odb [file normalize [expr {[info exists ::env(COUPLING_ODB)] ? $::env(COUPLING_ODB) : "build/flow/results/6_final.odb"}]]
set out [file normalize [expr {[info exists ::env(COUPLING_DIR)] ? $::env(COUPLING_DIR) : "build/clock_coupling"}]]
set threads [expr {[info exists ::env(COUPLING_THREADS)] ? $::env(COUPLING_THREADS) : 4}]
set step [expr {[info exists ::env(COUPLING_STEP)] ? $::env(COUPLING_STEP) : "study"}]
set spef $out/routed.spef
set net_list $out/clock_nets.txt

# Every variant scales the coupling of one group of clock nets
set variants {
  extracted     {all 1.0}
  clock_double  {all 2.0}
  clock_zero    {all 0.0}
  trunk_double  {trunk 2.0}
  trunk_zero    {trunk 0.0}
}
set corners {SS FF}
set figures {check_ps endpoint clock_pins latency_min_ps latency_mean_ps latency_max_ps skew_ps}

# Stop with a failure that names the cause
proc give_up {message} {
  global step
  puts "clock_coupling: $step: $message"
  puts "clock_coupling: FAIL"
  exit 1
}

# Convert seconds to picoseconds
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Run one step of the study in an openroad session of its own
proc run_step {name args} {
  global script threads out
  set log $out/$name.log
  puts "clock_coupling: $name, log $log"
  set command [list env COUPLING_STEP=[lindex [split $name _] 0] {*}$args \
    openroad -exit -no_init -threads $threads $script]
  if {[catch {exec {*}$command > $log 2>@1} message]} {
    puts [exec tail -5 $log]
    give_up "$name failed: [lindex [split $message \n] 0]"
  }
}

# Load the block at one corner with the functional constraints
# The parasitics go in ahead of the constraints, so that the port delays count from the reference
# register's arrival on the scaled tree.
proc load_corner {corner parasitics} {
  global odb
  if {[catch {read_corner_liberty $corner} message]} {
    give_up $message
  }
  read_db $odb
  set ::clock_tree_built 1
  if {$parasitics ne ""} {
    read_spef $parasitics
  }
  if {[catch {read_sdc constraints/func.sdc} message]} {
    give_up "constraints/func.sdc: $message"
  }
  set_propagated_clock [all_clocks]
}

# Return the arrival of the pixel clock at a register clock pin, relative to its edge
proc clock_arrival {pin min_max} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
      continue
    }
    set time [$path arrival]
    if {$found eq "" || ($min_max eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Extract the routed wires with every coupling capacitance kept
if {$step eq "extract"} {
  extract_coupled $odb $spef
  puts "clock_coupling: wrote $spef"
  exit 0
}

# List the clock nets, each as trunk or leaf
# A leaf net drives a flop or SRAM clock pin. Every clock net above the leaves is trunk, the nets into
# the clock gates included.
if {$step eq "nets"} {
  load_corner SS ""

  # Time the block once, so that the timer knows its clock network
  sta::worst_slack_cmd max
  set sinks [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    dict set sinks [plain [get_full_name $pin]] 1
  }
  set channel [open $net_list.part w]
  set counts [dict create]
  foreach net [sta::find_all_clk_nets] {
    set kind trunk
    foreach iterm [$net getITerms] {
      if {[dict exists $sinks [plain [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]} {
        set kind leaf
        break
      }
    }
    set iterm [lindex [$net getITerms] 0]
    set clocks [get_property [get_pins [plain [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] clocks]
    set clocks [join [lsort [lmap clock $clocks {get_name $clock}]] ,]
    puts $channel "[$net getName] $kind $clocks"
    dict incr counts "$kind $clocks"
  }
  close $channel
  file rename -force $net_list.part $net_list
  dict for {group count} $counts {
    puts "clock_coupling: $count $group nets"
  }
  exit 0
}

# Time one variant at one corner
# Setup is read at SS with the late clock arrivals, hold at FF with the early ones.
if {$step eq "time"} {
  set corner $::env(COUPLING_CORNER)
  set variant $::env(COUPLING_VARIANT)
  set parasitics $out/$variant.spef
  set min_max [expr {$corner eq "SS" ? "max" : "min"}]
  if {![file readable $parasitics]} {
    give_up "cannot read the parasitics $parasitics"
  }
  load_corner $corner $parasitics
  puts "clock_coupling: $corner $variant, parasitics from $parasitics"

  # Refuse a net with loads that the parasitics leave out
  if {[catch {check_annotation} unannotated]} {
    give_up $unannotated
  }
  puts "clock_coupling: $unannotated drivers without parasitics, none of them with a load"

  # Find the worst path of the corner's check
  set ends [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    give_up "no timed path"
  }
  set end [lindex $ends 0]
  set results [dict create check_ps [ps [$end slack]] endpoint [get_full_name [$end pin]]]

  # Collect the pixel clock's arrival at every flop and SRAM clock pin
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set time [clock_arrival $pin $min_max]
    if {$time ne ""} {
      lappend arrivals [list [get_full_name $pin] [ps $time]]
    }
  }
  if {[llength $arrivals] == 0} {
    give_up "the pixel clock reaches no register"
  }
  set times [lsort -real [lmap entry $arrivals {lindex $entry 1}]]
  dict set results clock_pins [llength $times]
  dict set results latency_min_ps [lindex $times 0]
  dict set results latency_mean_ps [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set results latency_max_ps [lindex $times end]
  dict set results skew_ps [expr {[lindex $times end] - [lindex $times 0]}]

  # Write the arrivals, then the figures
  set channel [open $out/$corner/$variant.arrivals w]
  puts $channel [join [lmap entry $arrivals {join $entry " "}] \n]
  close $channel
  set channel [open $out/$corner/$variant.txt w]
  dict for {key value} $results {
    puts $channel "$key $value"
  }
  close $channel
  puts [format "clock_coupling: %s %s worst %s slack %.1f ps at %s, %d clock pins, latency %.1f to %.1f ps" \
    $corner $variant [expr {$min_max eq "max" ? "setup" : "hold"}] [dict get $results check_ps] \
    [dict get $results endpoint] [llength $times] [dict get $results latency_min_ps] [dict get $results latency_max_ps]]
  exit 0
}

if {$step ne "study"} {
  give_up "unknown step $step"
}

# Start afresh
# Only a folder that this study made is emptied, to avoid losing files to a mistyped COUPLING_DIR.
if {![file readable $odb]} {
  give_up "cannot read the database $odb"
}
if {[llength [glob -nocomplain $out/*]] > 0 && ![file exists $out/.clock_coupling]} {
  give_up "$out holds other files"
}
file delete -force $out
file mkdir $out {*}[lmap corner $corners {string cat $out/ $corner}]
close [open $out/.clock_coupling w]
puts "clock_coupling: database $odb"

run_step extract
run_step nets
if {![file readable $spef] || ![file readable $net_list]} {
  give_up "the extraction or the net list is missing"
}

if {[info exists ::env(COUPLING_CASE)]} {
  puts "clock_coupling: case $::env(COUPLING_CASE)"
  source $::env(COUPLING_CASE)
}

# Write the parasitics of each variant
set all {}
set trunk {}
set channel [open $net_list]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name kind
  lappend all $name
  if {$kind eq "trunk"} {
    lappend trunk $name
  }
}
close $channel
foreach {variant setting} $variants {
  lassign $setting group factor
  if {[catch {scale_coupling $spef $out/$variant.spef [set $group] $factor} result]} {
    give_up "$variant: $result"
  }
  lassign $result scaled count ground coupling
  puts [format "clock_coupling: %s, %d %s nets, %d coupling capacitors of %.1f fF times %.1f, %.1f fF to ground" \
    $variant $scaled $group $count $coupling $factor $ground]
}
file delete $spef

# Time every variant at each corner
foreach corner $corners {
  foreach variant [dict keys $variants] {
    run_step time_${corner}_$variant COUPLING_CORNER=$corner COUPLING_VARIANT=$variant
  }
}

# Read the figures and arrivals of every corner and variant
set summary [dict create]
foreach corner $corners {
  foreach variant [dict keys $variants] {
    set file $out/$corner/$variant.txt
    if {![file readable $file] || ![file readable $out/$corner/$variant.arrivals]} {
      give_up "$corner $variant wrote no figures"
    }
    set channel [open $file]
    set found [dict create {*}[read $channel]]
    close $channel
    foreach figure $figures {
      if {![dict exists $found $figure] || [dict get $found $figure] eq ""} {
        give_up "$corner $variant has no figure $figure"
      }
    }
    set channel [open $out/$corner/$variant.arrivals]
    dict set found arrivals [dict create {*}[read $channel]]
    close $channel
    dict set summary $corner $variant $found
  }
}

# Compare each variant with the extracted wires
# The arrival change is the largest difference at one clock pin, with its sign, and every pin of the
# extracted case must be timed in each variant.
set lines {}
set figure_lines {}
lappend lines [format "%-6s %-6s %-14s %9s %8s %8s %8s %8s %8s %8s %9s  %s" corner check variant "slack" change \
  "lat min" "mean" "max" skew change "arrival" "at pin"]
foreach corner $corners {
  set check [expr {$corner eq "SS" ? "setup" : "hold"}]
  set base [dict get $summary $corner extracted]
  foreach variant [dict keys $variants] {
    set this [dict get $summary $corner $variant]
    set largest 0.0
    set largest_pin none
    dict for {pin time} [dict get $base arrivals] {
      if {![dict exists $this arrivals $pin]} {
        give_up "$corner $variant has no clock arrival at $pin"
      }
      set change [expr {[dict get $this arrivals $pin] - $time}]
      if {abs($change) > abs($largest)} {
        set largest $change
        set largest_pin $pin
      }
    }
    set slack_change [expr {[dict get $this check_ps] - [dict get $base check_ps]}]
    set skew_change [expr {[dict get $this skew_ps] - [dict get $base skew_ps]}]
    lappend lines [format "%-6s %-6s %-14s %+9.1f %+8.1f %8.1f %8.1f %8.1f %8.1f %+8.1f %+9.1f  %s" $corner $check $variant \
      [dict get $this check_ps] $slack_change [dict get $this latency_min_ps] [dict get $this latency_mean_ps] \
      [dict get $this latency_max_ps] [dict get $this skew_ps] $skew_change $largest $largest_pin]
    lappend lines [format "%-6s %-6s %-14s worst at %s" "" "" "" [dict get $this endpoint]]
    lappend figure_lines [format "FIGURE %s_%s_%s_ps %.1f" $corner $variant $check [dict get $this check_ps]]
    lappend figure_lines [format "FIGURE %s_%s_skew_ps %.1f" $corner $variant [dict get $this skew_ps]]
    lappend figure_lines [format "FIGURE %s_%s_arrival_change_ps %.1f" $corner $variant $largest]
  }
}

# Write the table
set channel [open $out/clock_coupling.txt w]
puts $channel [join [concat $lines $figure_lines] \n]
close $channel
foreach line [concat $lines $figure_lines] {
  puts "clock_coupling: $line"
}
puts "clock_coupling: every corner, variant and figure present, table in $out/clock_coupling.txt"
exit 0
