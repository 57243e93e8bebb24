# Clock net coupling study

set script [file normalize [info script]]
cd [file dirname [file dirname $script]]
source tests/corner_liberty.tcl

set odb [file normalize [expr {[info exists ::env(COUPLING_ODB)] ? $::env(COUPLING_ODB) : "build/flow/results/6_final.odb"}]]
set out [file normalize [expr {[info exists ::env(COUPLING_DIR)] ? $::env(COUPLING_DIR) : "build/clock_coupling"}]]
set threads [expr {[info exists ::env(COUPLING_THREADS)] ? $::env(COUPLING_THREADS) : 4}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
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

# Return a name as the database and the SPEF both spell it
proc plain {name} {
  return [string map {\\ ""} $name]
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

# Write a copy of a SPEF file with the coupling capacitance of some nets scaled
# Every line must parse, and the file must end outside a net, so that a cut or damaged file fails here
# and is never timed with part of its wires missing.
proc scale_coupling {source target nets factor} {
  set wanted [dict create]
  foreach net $nets {
    dict set wanted [plain $net] 0
  }
  set input [open $source]
  set output [open $target.part w]
  set names [dict create]
  set number 0
  set section header
  set net ""
  set held {}
  set scaled_nets 0
  set coupling 0.0
  set ground 0.0
  set count 0
  set femtofarads ""
  while {[gets $input line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    set size [llength $words]
    set parsed 1
    if {$size == 0 || [string match //* $first]} {
    } elseif {$first eq "*D_NET"} {
      if {$net ne "" || $size != 3 || ![string is double -strict [lindex $words 2]]} {
        set parsed 0
      } else {
        set net [lindex $words 1]
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        }
        set net [plain $net]
        set section net
        set head $words
        set line_coupling 0.0
        set line_ground 0.0
        if {[dict exists $wanted $net]} {
          set held [list $line]
          continue
        }
      }
    } elseif {$section eq "header" && $first eq "*C_UNIT"} {
      set units [dict create FF 1.0 PF 1e3]
      if {$size != 3 || ![string is double -strict [lindex $words 1]] || ![dict exists $units [lindex $words 2]]} {
        set parsed 0
      } else {
        set femtofarads [expr {[lindex $words 1] * [dict get $units [lindex $words 2]]}]
      }
    } elseif {$section eq "header" && $first in {*SPEF *DESIGN *DATE *VENDOR *PROGRAM *VERSION *DESIGN_FLOW
        *DIVIDER *DELIMITER *BUS_DELIMITER *T_UNIT *R_UNIT *L_UNIT}} {
    } elseif {$first eq "*NAME_MAP" && $section eq "header" && $size == 1} {
      set section names
    } elseif {$first eq "*PORTS" && $section in {header names} && $size == 1} {
      set section ports
    } elseif {$section eq "names"} {
      if {$size == 2 && [regexp {^\*\d+$} $first]} {
        dict set names $first [lindex $words 1]
      } else {
        set parsed 0
      }
    } elseif {$section eq "ports"} {
      set parsed [expr {$size >= 2 && [lindex $words 1] in {I O B}}]
    } elseif {$section in {net conn cap res}} {
      if {$first eq "*CONN" && $size == 1 && $section eq "net"} {
        set section conn
      } elseif {$first in {*I *P} && $size >= 3 && $section eq "conn"} {
      } elseif {$first eq "*CAP" && $size == 1 && $section in {net conn}} {
        set section cap
      } elseif {$first eq "*RES" && $size == 1 && $section in {net conn cap}} {
        set section res
      } elseif {$first eq "*END" && $size == 1} {
        if {[llength $held] > 0} {
          if {$factor != 1.0} {
            lassign $head keyword name total
            lset held 0 [format "*D_NET %s %.6g" $name [expr {$total + ($factor - 1.0) * $line_coupling}]]
          }
          lappend held $line
          puts $output [join $held \n]
          dict set wanted $net 1
          incr scaled_nets
          set coupling [expr {$coupling + $line_coupling}]
          set ground [expr {$ground + $line_ground}]
          set held {}
          set net ""
          set section after
          continue
        }
        set net ""
        set section after
      } elseif {$section eq "cap" && $size == 3 && [string is digit -strict $first]
          && [string is double -strict [lindex $words 2]]} {
        set line_ground [expr {$line_ground + [lindex $words 2]}]
      } elseif {$section eq "cap" && $size == 4 && [string is digit -strict $first]
          && [string is double -strict [lindex $words 3]]} {
        if {[llength $held] > 0} {
          set value [lindex $words 3]
          set line_coupling [expr {$line_coupling + $value}]
          incr count
          if {$factor == 1.0} {
            lappend held $line
            continue
          }
          set line [format "%s %s %s %.6g" $first [lindex $words 1] [lindex $words 2] [expr {$value * $factor}]]
        }
      } elseif {$section eq "res" && $size == 4 && [string is digit -strict $first]
          && [string is double -strict [lindex $words 3]]} {
      } else {
        set parsed 0
      }
    } else {
      set parsed 0
    }
    if {!$parsed} {
      close $input
      close $output
      file delete $target.part
      error "[file tail $source] line $number: cannot parse \"[string range $line 0 80]\""
    }
    if {[llength $held] > 0} {
      lappend held $line
    } else {
      puts $output $line
    }
  }
  close $input
  close $output
  if {$net ne ""} {
    file delete $target.part
    error "[file tail $source] ends inside the net $net after $number lines, so it is cut short"
  }
  set missing [dict keys [dict filter $wanted value 0]]
  if {[llength $missing] > 0} {
    file delete $target.part
    error "[file tail $source] has no parasitics for [llength $missing] clock nets, [lindex $missing 0] first"
  }
  if {$femtofarads eq ""} {
    file delete $target.part
    error "[file tail $source] gives no capacitance unit"
  }
  file rename -force $target.part $target
  return [list $scaled_nets $count [expr {$ground * $femtofarads}] [expr {$coupling * $femtofarads}]]
}

# Extract the routed wires with every coupling capacitance kept
# The kit has one set of extraction rules with one process model, so this file serves as the maximum RC
# at SS and as the minimum RC at FF. The threshold is 0 because the tool's default of 0.1 fF left the
# clock nets 41.8 fF (2%) short of this extraction on release 1.1.
if {$step eq "extract"} {
  read_db $odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $flow_home/platforms/asap7/rcx_patterns.rules -coupling_threshold 0
  write_spef $spef.part
  file rename -force $spef.part $spef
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
  # The tree's dummy loads and the SRAMs' unused outputs drive nothing, so only they may be left out.
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    give_up "cannot read the parasitic annotation report"
  }
  set loaded {}
  foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net]] > 0} {
      lappend loaded $name
    }
  }
  if {$partial > 0 || [llength $loaded] > 0} {
    give_up "$partial drivers partly annotated, [llength $loaded] driven nets not annotated ([lindex $loaded 0] first)"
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
