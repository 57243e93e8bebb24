# Standard-cell idle power

cd [file dirname [file dirname [file normalize [info script]]]]
source tests/corner_liberty.tcl

set limit_percent 12.0
set coverage_percent 95.0
set odb [expr {[info exists ::env(IDLE_ODB)] ? $::env(IDLE_ODB) : "build/flow/results/6_final.odb"}]
set spef [expr {[info exists ::env(IDLE_SPEF)] ? $::env(IDLE_SPEF) : "[file rootname $odb].spef"}]
set out [expr {[info exists ::env(IDLE_OUT)] ? $::env(IDLE_OUT) : "build/checks/idle_power"}]

# Stop with a failure that names the cause
proc give_up {message} {
  puts "idle_power: $message"
  puts "idle_power: FAIL"
  exit 1
}

# Return the text that a report command prints
proc capture {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Load the block at the typical corner
if {![file readable $odb]} {
  give_up "cannot read the database $odb"
}
if {[catch {read_corner_liberty TT} message]} {
  give_up $message
}
read_db $odb
puts "idle_power: database $odb at TT"
set clock_loads [llength [[[ord::get_db_block] findNet clk] getITerms]]
set tree_built [expr {$clock_loads <= 64}]
if {!$tree_built} {
  puts "idle_power: note: no clock tree, clk drives $clock_loads pins, so the tree's own power is missing from both windows"
}

# Write the netlist for the simulation, without cells that have no Liberty view (taps, fill)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
      lappend physical [$master getName]
    }
  }
}
file mkdir $out
write_verilog -remove_cells $physical $out/netlist.v
puts "idle_power: wrote $out/netlist.v without [llength $physical] physical cell types"

# Simulate the workload on that netlist
if {[info exists ::env(IDLE_REUSE)]} {
  puts "idle_power: reusing the activity in $out"
} elseif {[catch {exec bash tests/idle_activity.sh $out/netlist.v $out >@ stdout 2>@ stderr}]} {
  give_up "no gate-level activity"
}

if {$spef eq "estimate"} {
  source [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "idle_power: note: wires estimated from placement, not extracted, clock wires as M5"
} elseif {[file readable $spef]} {
  read_spef $spef
  puts "idle_power: parasitics from $spef"
} else {
  give_up "cannot read the parasitics $spef (IDLE_SPEF=estimate takes placement estimates)"
}

if {$tree_built} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc constraints/func.sdc} message]} {
  give_up "constraints/func.sdc: $message"
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
puts [format "idle_power: clk period %.0f ps from the constraints" [expr {[[sta::find_clock clk] period] * 1e12}]]

# Read the simulated clock period and the edges of each window as the simulation traced them
set log_file $out/netlist_run.log
if {![file readable $log_file]} {
  give_up "cannot read $log_file"
}
set channel [open $log_file]
set log [read $channel]
close $channel
if {![regexp -line {^test workload .* clk ([0-9.]+) ns,} $log -> simulated_ns]} {
  give_up "$log_file gives no clock period"
}
set simulated_ps [expr {$simulated_ns * 1000.0}]
puts [format "idle_power: simulated at a requested clk period of %.0f ps" $simulated_ps]
set windows {}
foreach window {busy idle} {
  if {![regexp "WINDOW $window open_ps (\\d+)" $log -> open] || ![regexp "WINDOW $window close_ps (\\d+)" $log -> close]} {
    give_up "$log_file gives no edges for the $window window"
  }
  dict set windows $window [list $open $close]
}

# Correct each SAIF to its window
# Verilator counts a window's file from time zero, as if every net were low before the window opened, so the
# window's own start is taken off the duration and off each net's time at zero.
proc window_saif {window open close} {
  global out
  set source $out/$window.saif
  if {![file readable $source]} {
    give_up "cannot read $source"
  }
  set channel [open $source]
  set text [read $channel]
  close $channel
  if {![regsub {\(DURATION (\d+)\)} $text "(DURATION [expr {$close - $open}])" text]} {
    give_up "$source has no DURATION"
  }
  set corrected {}
  set nets 0
  foreach line [split $text "\n"] {
    if {[regexp {^(.*\(T0 )(\d+)(\).*)$} $line -> head low tail]} {
      if {$low < $open} {
        give_up "$source line [string trim $line] starts before the window"
      }
      set line "$head[expr {$low - $open}]$tail"
      incr nets
    }
    lappend corrected $line
  }
  set target $out/${window}_window.saif
  set channel [open $target w]
  puts -nonewline $channel [join $corrected "\n"]
  close $channel
  puts "idle_power: $window window [expr {($close - $open) / 1000.0}] ns, $nets bits in $target"
  return $target
}

# Report standard-cell power in each window
set scope TOP/tamworth_rms_tb/dut
set power {}
foreach window {busy idle} {
  lassign [dict get $windows $window] open close
  set file [window_saif $window $open $close]
  read_saif -scope $scope $file
  if {[info exists ::env(IDLE_CASE)]} {
    puts "idle_power: case $::env(IDLE_CASE)"
    source $::env(IDLE_CASE)
  }
  set annotation [capture report_activity_annotation]
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    give_up "report_activity_annotation gave no counts: $annotation"
  }
  set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]

  # Refuse a report at another period than the simulation's, since the unannotated pins and the clock
  # take their activity from it. The bench rounds its half period to the 1 ps precision (833 ps runs at
  # 834 ps), so 1 ps apart counts as the same period.
  set period_ps [expr {[[sta::find_clock clk] period] * 1e12}]
  if {abs($period_ps - $simulated_ps) > 1.0} {
    give_up [format "%s window: the power report times clk at %.0f ps, the activity was simulated at %.0f ps" \
      $window $period_ps $simulated_ps]
  }
  puts [format "idle_power: %s window, %d pins from the simulation, %d without, %.1f%%" $window $annotated $unannotated $coverage]

  # Hold the figure to simulated activity rather than the timer's propagated guesses
  if {$coverage < $coverage_percent} {
    give_up [format "only %.1f%% of pins have simulated activity, at least %.0f%% needed" $coverage $coverage_percent]
  }
  set report [capture report_power -digits 5]
  puts [string trimright $report]
  set groups {}
  foreach name {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$name\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
      give_up "report_power has no $name line"
    }
    dict set groups $name $total
  }
  set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  dict set power $window $cells
  puts [format "idle_power: %s window, standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), SRAM macros %.3f mW left out" \
    $window [expr {$cells * 1e3}] [expr {[dict get $groups Sequential] * 1e3}] [expr {[dict get $groups Combinational] * 1e3}] \
    [expr {[dict get $groups Clock] * 1e3}] [expr {[dict get $groups Macro] * 1e3}]]
}

set busy [dict get $power busy]
set idle [dict get $power idle]
if {$busy <= 0} {
  give_up "no standard-cell power in the busy window"
}
set ratio [expr {100.0 * $idle / $busy}]
puts [format "idle_power: idle %.3f mW against busy %.3f mW, %.1f%%, limit %.0f%%" \
  [expr {$idle * 1e3}] [expr {$busy * 1e3}] $ratio $limit_percent]
if {$ratio > $limit_percent} {
  puts "idle_power: FAIL"
  exit 1
}
puts "idle_power: PASS"
exit 0
