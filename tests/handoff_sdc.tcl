# Hand-off constraints against the project's own

set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set sdc_folder [expr {[info exists ::env(HANDOFF_SDC_DIR)] ? $::env(HANDOFF_SDC_DIR) : $handoff}]
set out [expr {[info exists ::env(HANDOFF_CHECK_OUT)] ? $::env(HANDOFF_CHECK_OUT) : "$handoff/check"}]
set table_file [expr {[info exists ::env(HANDOFF_CHECK_TABLE)] ? $::env(HANDOFF_CHECK_TABLE) : "$out/handoff_sdc.txt"}]
set modes {func shift}
set corners {SS TT FF}
set threads [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 4}]
set limit 1.0

# Time one mode at one corner with one side's constraints, in a session of its own
if {[info exists ::env(HANDOFF_CHECK_SIDE)]} {
  set side $::env(HANDOFF_CHECK_SIDE)
  set mode $::env(HANDOFF_CHECK_MODE)
  set corner $::env(HANDOFF_CHECK_CORNER)
  set lower [string tolower $corner]
  set result $out/${mode}_${lower}_$side.slacks
  file delete $result
  puts "handoff_sdc: $mode $corner $side: loading"

  # Load the hand-off netlist and parasitics at this corner
  source tests/corner_liberty.tcl
  # The shift mode holds every clock gate's SE at 1: read the gates so that their clock passes
  set liberty_copies $out/liberty_${mode}_${lower}_$side
  read_corner_liberty $corner $liberty_copies
  file delete -force $liberty_copies
  set lef_folder $::env(FLOW_HOME)/platforms/asap7/lef
  foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef} {
    read_lef $lef_folder/$lef
  }
  read_verilog $handoff/tamworth_rms.v
  link_design tamworth_rms
  set spef $handoff/parasitics/$corner.spef
  read_spef $spef

  # Read the constraints
  # The project's side is evaluated as the sign-off does it: the helper in place, the tree taken as
  # built, and every clock propagated afterwards. The hand-off side gets its file alone.
  if {$side eq "handoff"} {
    set sdc $sdc_folder/tamworth_rms_${mode}_$lower.sdc
    puts "handoff_sdc: $mode $corner $side: reading $sdc"
    read_sdc $sdc
  } else {
    puts "handoff_sdc: $mode $corner $side: sourcing constraints/$mode.sdc"
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    source constraints/$mode.sdc
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  }

  # Set the sign-off's timer options, the same on both sides
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # Read the parasitics again, because timing inside the constraints keeps the reduced wires
  read_spef $spef

  # Check that every net with a load has its parasitics
  # Clock tree dummy loads and unused SRAM outputs drive nets without a load or a wire, which the
  # extraction leaves out, so they are not counted.
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {[regexp -all {Found \d+ } $annotation] != 2} {
    error "cannot read report_parasitic_annotation"
  }
  set counts {}
  set dangling 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
      set kind [expr {$partially eq "" ? "bare" : "partial"}]
      dict set counts $kind 0
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin ne "" && ($net in {"" NULL}
        || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2)} {
      incr dangling
      continue
    }
    dict incr counts $kind
  }
  set bare [dict get $counts bare]
  set partial [dict get $counts partial]
  puts "handoff_sdc: $mode $corner $side: $bare unannotated and $partial partially annotated drivers with a load,\
    $dangling without"

  # Write the worst slacks, of the block and at each port
  set scale [expr {1e12}]
  set file [open $result.part w]
  puts $file [list annotation $bare $partial]
  foreach {side_name path_delay} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $path_delay] * $scale}]
    puts $file [list worst $side_name $worst]
    puts [format "handoff_sdc: %s %s %s: worst %s %.2f ps" $mode $corner $side $side_name $worst]
  }
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {[get_property [get_ports $port] direction] ni {input output}} {
      continue
    }
    set slacks {}
    foreach path_delay {max min} {
      set slack [get_property [get_ports $port] slack_$path_delay]
      lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack * [sta::unit_scale time] * $scale : "none"}]
    }
    puts $file [list port $port {*}$slacks]
  }
  close $file
  file rename -force $result.part $result
  puts "handoff_sdc: $mode $corner $side: slacks written to $result"
  exit 0
}

source tests/run_logged.tcl

# Stop with a failure that names the cause
proc give_up {message} {
  puts "handoff_sdc: $message"
  puts "handoff_sdc: FAIL"
  exit 1
}

# Run one timing session, keep its log and pass its progress on
proc run_session {mode corner side} {
  global out script threads
  set ::env(HANDOFF_CHECK_MODE) $mode
  set ::env(HANDOFF_CHECK_CORNER) $corner
  set ::env(HANDOFF_CHECK_SIDE) $side
  set ran [run_logged handoff_sdc $out/${mode}_[string tolower $corner]_$side.log \
    [list openroad -no_init -exit -threads $threads $script]]
  unset ::env(HANDOFF_CHECK_MODE) ::env(HANDOFF_CHECK_CORNER) ::env(HANDOFF_CHECK_SIDE)
  return $ran
}

# Read the slacks that one session wrote
proc read_slacks {file} {
  if {![file readable $file]} {
    return ""
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  set slacks {}
  foreach line $lines {
    switch [lindex $line 0] {
      annotation {dict set slacks annotation [lrange $line 1 2]}
      worst {dict set slacks worst [lindex $line 1] [lindex $line 2]}
      port {dict set slacks port [lindex $line 1] [lrange $line 2 3]}
      default {return ""}
    }
  }
  if {![dict exists $slacks worst setup] || ![dict exists $slacks worst hold] || ![dict exists $slacks port]} {
    return ""
  }
  return $slacks
}

# Compare two slacks, none only with none
proc differ {one other} {
  global limit
  if {$one eq "none" || $other eq "none"} {
    return [expr {$one ne $other}]
  }
  return [expr {abs($one - $other) > $limit}]
}

# Write a slack or its difference
# The text is returned outside expr, which would turn +0.00 into 0.0.
proc ps {value} {
  if {$value eq "none"} {
    return "-"
  }
  return [format %.2f $value]
}
proc gap {one other} {
  if {$one eq "none" || $other eq "none"} {
    return "-"
  }
  return [format %+.2f [expr {$one - $other}]]
}

# Check the inputs
file mkdir $out
if {[info exists ::env(HANDOFF_CASE)]} {
  puts "handoff_sdc: case $::env(HANDOFF_CASE)"
  source $::env(HANDOFF_CASE)
}
set needed [list $handoff/tamworth_rms.v]
foreach corner $corners {
  lappend needed $handoff/parasitics/$corner.spef
  foreach mode $modes {
    lappend needed $sdc_folder/tamworth_rms_${mode}_[string tolower $corner].sdc
  }
}
foreach file $needed {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

# Refuse a hand-off file that sources anything
foreach file [glob -nocomplain $sdc_folder/tamworth_rms_*.sdc] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*(source|include|read_sdc)\s.*$} $text line]} {
    give_up "$file does not stand alone: $line"
  }
}
set ::env(HANDOFF_DIR) [file normalize $handoff]
set ::env(HANDOFF_SDC_DIR) [file normalize $sdc_folder]
set ::env(HANDOFF_CHECK_OUT) [file normalize $out]
puts "handoff_sdc: netlist and parasitics from $handoff, hand-off constraints from $sdc_folder, limit $limit ps"

# Compare each mode at each corner
set rows {}
set port_rows {}
set failures {}
set worst_difference 0.0
foreach mode $modes {
  foreach corner $corners {
    set lower [string tolower $corner]
    set slacks {}
    foreach side {handoff project} {
      puts "handoff_sdc: $mode $corner: timing with the $side constraints"
      file delete $out/${mode}_${lower}_$side.slacks
      set ran [run_session $mode $corner $side]
      dict set slacks $side [expr {$ran ? [read_slacks $out/${mode}_${lower}_$side.slacks] : ""}]
    }
    set handoff_slacks [dict get $slacks handoff]
    set project_slacks [dict get $slacks project]
    if {$handoff_slacks eq "" || $project_slacks eq ""} {
      lappend failures "$mode $corner not compared, a timing session failed"
      lappend rows [format "%-6s %-3s %s" $mode $corner "not compared, a timing session failed"]
      continue
    }

    # Compare the worst slacks
    set faults {}
    set cells {}
    foreach check {setup hold} {
      set from_handoff [dict get $handoff_slacks worst $check]
      set from_project [dict get $project_slacks worst $check]
      lappend cells [ps $from_handoff] [ps $from_project] [gap $from_handoff $from_project]
      if {[differ $from_handoff $from_project]} {
        lappend faults "worst $check"
      }
      set worst_difference [expr {max($worst_difference, abs($from_handoff - $from_project))}]
    }

    # Compare the ports
    set ports [lsort -unique -dictionary [concat [dict keys [dict get $handoff_slacks port]] \
      [dict keys [dict get $project_slacks port]]]]
    set port_faults 0
    foreach port $ports {
      foreach side {handoff project} {
        set values($side) [expr {[dict exists [dict get $slacks $side] port $port]
          ? [dict get [dict get $slacks $side] port $port] : {missing missing}}]
      }
      foreach check {setup hold} index {0 1} {
        set from_handoff [lindex $values(handoff) $index]
        set from_project [lindex $values(project) $index]
        if {"missing" in [list $from_handoff $from_project] || [differ $from_handoff $from_project]} {
          incr port_faults
          lappend port_rows [format "%-6s %-3s %-20s %-5s %9s %9s %8s" $mode $corner $port $check \
            [ps $from_handoff] [ps $from_project] [gap $from_handoff $from_project]]
          puts "handoff_sdc: $mode $corner: $port $check slack [ps $from_handoff] ps with the hand-off\
            constraints, [ps $from_project] ps with the project's"
        }
      }
    }
    if {$port_faults > 0} {
      lappend faults "$port_faults port slacks"
    }

    # Check the parasitics
    foreach side {handoff project} {
      lassign [dict get [dict get $slacks $side] annotation] bare partial
      if {$bare != 0 || $partial != 0} {
        lappend faults "$side session: $bare unannotated and $partial partially annotated drivers"
      }
    }

    set verdict [expr {[llength $faults] == 0 ? "pass" : "FAIL [join $faults {, }]"}]
    set row [format "%-6s %-3s %9s %9s %7s %9s %9s %7s %5d  %s" $mode $corner {*}$cells [llength $ports] $verdict]
    lappend rows $row
    puts "handoff_sdc: $row"
    if {[llength $faults] > 0} {
      lappend failures "$mode $corner: [join $faults {, }]"
    }
  }
}

# Write the table
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
set header [format "%-6s %-3s %9s %9s %7s %9s %9s %7s %5s  %s" Mode Cor "Setup HO" "Setup PR" Diff \
  "Hold HO" "Hold PR" Diff Ports Result]
file mkdir [file dirname $table_file]
set table [open $table_file w]
puts $table "Tamworth-RMS hand-off constraints against the project's own"
puts $table ""
puts $table "Netlist: $handoff/tamworth_rms.v with $handoff/parasitics/CORNER.spef"
puts $table "Hand-off constraints (HO): $sdc_folder/tamworth_rms_MODE_CORNER.sdc, read alone"
puts $table "Project constraints (PR): constraints/MODE.sdc with its helper, clocks propagated afterwards"
puts $table "Each mode and corner is timed in a fresh openroad session for each side."
puts $table "Worst setup and hold slack of the block in ps, and the slack at every port, must agree within $limit ps."
puts $table ""
puts $table $header
foreach row $rows {
  puts $table $row
}
if {[llength $port_rows] > 0} {
  puts $table ""
  puts $table "Ports that differ"
  puts $table ""
  puts $table [format "%-6s %-3s %-20s %-5s %9s %9s %8s" Mode Cor Port Check "HO ps" "PR ps" Diff]
  foreach row $port_rows {
    puts $table $row
  }
}
puts $table ""
puts $table "Verdict: $verdict"
close $table
puts "handoff_sdc: table written to $table_file"

foreach failure $failures {
  puts "handoff_sdc: FAIL $failure"
}
puts [format "FIGURE handoff_sdc_worst_diff_ps %.2f" $worst_difference]
puts "handoff_sdc: $verdict"
if {$verdict ne "PASS"} {
  exit 1
}
