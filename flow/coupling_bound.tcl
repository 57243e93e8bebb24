# Crosstalk bound check

set script [file normalize [info script]]
cd [file dirname [file dirname $script]]
source tests/corner_liberty.tcl
source tests/case_text.tcl
source flow/coupled_parasitics.tcl
source flow/fixed_arrival.tcl

set odb [file normalize [expr {[info exists ::env(BOUND_ODB)] ? $::env(BOUND_ODB) : "build/flow/results/6_final.odb"}]]
set out [file normalize [expr {[info exists ::env(BOUND_OUT)] ? $::env(BOUND_OUT) : "build/coupling_bound"}]]
set threads [expr {[info exists ::env(BOUND_THREADS)] ? $::env(BOUND_THREADS) : 4}]
set limit [expr {[info exists ::env(BOUND_LIMIT_PS)] ? [string trim $::env(BOUND_LIMIT_PS)] : ""}]
set minutes [expr {[info exists ::env(BOUND_TIMEOUT_MINUTES)] ? $::env(BOUND_TIMEOUT_MINUTES) : 30}]
set step [expr {[info exists ::env(BOUND_STEP)] ? $::env(BOUND_STEP) : "check"}]
set spef $out/routed.spef
set doubled $out/doubled.spef

set corners {SS FF}
set modes {func shift}
set variants {reference nominal bound}
set checks {setup max hold min}

# Classes in report order; the last column says whether a class may be empty in a check and mode
set classes {
  north_inputs   "North inputs, raw_* to the input registers"       {}
  south_outputs  "South outputs, registers to bayer_*"               {}
  halo_inputs    "Halo inputs, halo_*_in_* to registers"             {}
  halo_outputs   "Halo outputs, registers to halo_*_out_*"           {}
  ring_ports     "Ring ports, ring_in_* and ring_out_*"              {}
  reset_inputs   "Reset inputs, rst_n and ring_rst_n"                {hold}
  scan_links     "Scan links, scan-in pins and scan_in, scan_out"    {}
  sram_inputs    "SRAM input pins"                                   {}
  read_select    "SRAM read-data select, into u_line_store.read_stage" {}
  clock_gates    "Clock-gate enables"                                {}
  arithmetic     "Arithmetic, every other register to register"     {}
}

# Stop with a failure that names the cause
proc give_up {message} {
  global step
  puts "coupling_bound: $step: $message"
  puts "coupling_bound: FAIL"
  exit 1
}

# Convert seconds to picoseconds
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Read a file of key and value pairs that a session wrote
proc read_pairs {file} {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
  set pairs [read_text $file]
  if {[catch {dict size $pairs}]} {
    give_up "cannot parse $file"
  }
  return $pairs
}

# Extract the routed wires in a session of their own
if {$step eq "extract"} {
  extract_coupled $odb $spef
  puts "coupling_bound: wrote $spef"
  exit 0
}

# Write the copy with every coupling capacitor doubled
# OpenSTA's read_spef takes -coupling_reduction_factor 2 as 1, as it does every factor but 0, so the
# doubled coupling is written into a copy of the file and read with the factor left at 1.
if {$step eq "double"} {
  if {[catch {scale_coupling $spef $doubled * 2.0} result]} {
    give_up $result
  }
  lassign $result nets count ground coupling
  puts [format "coupling_bound: doubled %d coupling capacitors of %.1f fF on %d nets, %.1f fF to ground" \
    $count $coupling $nets $ground]
  exit 0
}

# Time one corner and mode with one set of parasitics
# reference reads the extraction once with the constraints as the sign-off reads them, and notes the mean
# clock arrivals. nominal and bound hold every port's outside at those numbers, with the extraction
# read once, and with the coupling removed for the early paths and doubled for the late ones.
if {$step eq "time"} {
  set corner $::env(BOUND_CORNER)
  set mode $::env(BOUND_MODE)
  set variant $::env(BOUND_VARIANT)
  set name ${variant}_${corner}_$mode
  set step $name
  set means_file $out/sessions/means_${corner}_$mode.txt

  # Load the kit, the block and its parasitics
  set ungated [expr {$mode eq "shift" ? "$out/liberty/$name" : ""}]
  if {[catch {read_corner_liberty $corner $ungated} message]} {
    give_up $message
  }
  read_db $odb
  set ::clock_tree_built 1

  # Read the bound's two sets of parasitics by name and give them to one scene
  # Each read_spef -min or -max replaces what the earlier one gave that side, and the annotation report
  # sees only the late side, so the two reads are named and each is checked by its name.
  if {$variant eq "bound"} {
    read_spef -name early -coupling_reduction_factor 0 $spef
    read_spef -name late $doubled
    define_scene bound -liberty [lmap library [get_libs *] {get_name $library}] -spef_min early -spef_max late
    set parasitic_names {early late}
    puts "coupling_bound: $name: early paths from $spef without coupling, late ones from $doubled"
  } else {
    read_spef $spef
    set parasitic_names {""}
    puts "coupling_bound: $name: parasitics from $spef"
  }

  if {$variant ne "reference"} {
    set means [read_pairs $means_file]
    set fixed [dict create]
    foreach clock {clk ring_clk} {
      dict set fixed $clock [dict get $means ${clock}_mean]
      puts [format "coupling_bound: %s: ports of %s at its nominal mean arrival, %.2f ps" $name $clock \
        [dict get $means ${clock}_mean]]
    }
    hold_ports_at $fixed
  }
  if {[catch {read_sdc constraints/$mode.sdc} message]} {
    give_up "constraints/$mode.sdc: $message"
  }
  set_propagated_clock [all_clocks]
  if {$variant ne "reference"} {
    if {[dict size $::fixed_shifted] == 0} {
      give_up "no port delay was put at a fixed arrival"
    }
    dict for {key count} $::fixed_shifted {
      puts "coupling_bound: $name: $count $key commands at the fixed arrival"
    }
  }

  # Refuse a net with loads that the parasitics leave out
  foreach parasitics $parasitic_names {
    if {[catch {check_annotation $parasitics} unannotated]} {
      give_up $unannotated
    }
    puts "coupling_bound: $name: [expr {$parasitics eq "" ? "" : "$parasitics: "}]$unannotated drivers without parasitics, none of them with a load"
  }

  # Note the mean clock arrivals, and where the sign-off's reference registers are
  set figures [dict create]
  foreach clock {clk ring_clk} {
    dict set figures ${clock}_own_mean [mean_clock_arrival $clock]
  }
  if {$variant eq "reference"} {
    foreach clock {clk ring_clk} {
      set chosen [array names ::clock_arrival::chosen $clock,*]
      if {[llength $chosen] != 1} {
        give_up "[llength $chosen] reference registers for $clock"
      }
      set pin $::clock_arrival::chosen([lindex $chosen 0])
      dict set figures ${clock}_mean [dict get $figures ${clock}_own_mean]
      dict set figures ${clock}_reference [plain [get_full_name $pin]]
      dict set figures ${clock}_reference_pin [get_full_name $pin]
    }
  } else {
    set means [read_pairs $means_file]
    foreach clock {clk ring_clk} {
      foreach key {reference reference_pin} {
        dict set figures ${clock}_$key [dict get $means ${clock}_$key]
      }
    }
  }

  # Note each reference register's early and late arrival
  # In the bound they show that the two reads reach the early and the late paths.
  foreach clock {clk ring_clk} {
    set pin [sta::find_pin [dict get $figures ${clock}_reference_pin]]
    if {$pin eq "NULL"} {
      give_up "no pin [dict get $figures ${clock}_reference_pin]"
    }
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set times [::clock_arrival::edges $vertex rise $side]
      set key [lsearch -inline -glob [dict keys $times] "$clock * rise"]
      if {$key eq ""} {
        give_up "no rising $clock arrival at [dict get $figures ${clock}_reference]"
      }
      dict set figures ${clock}_reference_$side [sta::time_sta_ui [dict get $times $key]]
    }
  }

  # Sum the wire capacitance of the clock nets, early and late
  array set no_keys {}
  set scene [sta::parse_scene_or_default no_keys]
  set clock_nets 0
  set wire_min 0.0
  set wire_max 0.0
  foreach db_net [sta::find_all_clk_nets] {
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL"} {
      give_up "the timer has no net [$db_net getName]"
    }
    incr clock_nets
    set wire_min [expr {$wire_min + [$net wire_capacitance $scene min]}]
    set wire_max [expr {$wire_max + [$net wire_capacitance $scene max]}]
  }
  dict set figures clock_nets $clock_nets
  dict set figures clock_wire_min_ff [sta::capacitance_sta_ui $wire_min]
  dict set figures clock_wire_max_ff [sta::capacitance_sta_ui $wire_max]
  puts [format "coupling_bound: %s: %d clock nets, wire capacitance %.1f fF early and %.1f fF late" $name \
    $clock_nets [dict get $figures clock_wire_min_ff] [dict get $figures clock_wire_max_ff]]

  # Time every endpoint and put it in a class by its start and end
  set lines {}
  foreach {check path_delay} $checks {
    set count 0
    foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 10000000 \
        -endpoint_path_count 1 -sort_by_slack] {
      set end_pin [$path_end pin]
      set start_pin [[[$path_end path] start_path] pin]
      set end_name [plain [get_full_name $end_pin]]
      set start_name [plain [get_full_name $start_pin]]
      set master ""
      set end_port [$end_pin is_top_level_port]
      if {!$end_port} {
        set master [[[$end_pin instance] cell] name]
      }
      set start_port [$start_pin is_top_level_port]
      set pin_name [lindex [split $end_name /] end]
      if {$start_port && [string match raw_* $start_name]} {
        set class north_inputs
      } elseif {$end_port && [string match bayer_* $end_name]} {
        set class south_outputs
      } elseif {$start_port && [regexp {^halo_[we]_in_} $start_name]} {
        set class halo_inputs
      } elseif {$end_port && [regexp {^halo_[we]_out_} $end_name]} {
        set class halo_outputs
      } elseif {($start_port && [string match ring_in_* $start_name]) || ($end_port && [string match ring_out_* $end_name])} {
        set class ring_ports
      } elseif {$start_port && $start_name in {rst_n ring_rst_n}} {
        set class reset_inputs
      } elseif {($start_port && [string match scan_in* $start_name]) || ($end_port && [string match scan_out* $end_name])
          || ($pin_name eq "SI" && [string match SDF* $master])} {
        set class scan_links
      } elseif {$start_port || $end_port} {
        set class none
      } elseif {$master eq "fakeram7_256x256"} {
        set class sram_inputs
      } elseif {[string match ICG* $master] && $pin_name eq "ENA"} {
        set class clock_gates
      } elseif {[string match {u_line_store.read_stage\[*} $end_name]} {
        set class read_select
      } else {
        set class arithmetic
      }
      lappend lines [format "%s %s %.3f %s %s" $check $class [ps [$path_end slack]] $end_name $start_name]
      incr count
    }
    puts "coupling_bound: $name: $count $check endpoints"
  }

  # Write the endpoints and the figures, each file whole or not at all
  set channel [open $out/sessions/$name.ends.part w]
  puts $channel [join $lines \n]
  puts $channel "end [llength $lines]"
  close $channel
  file rename -force $out/sessions/$name.ends.part $out/sessions/$name.ends
  set channel [open $out/sessions/$name.figures.part w]
  dict for {key value} $figures {
    puts $channel [list $key $value]
  }
  close $channel
  file rename -force $out/sessions/$name.figures.part $out/sessions/$name.figures
  if {$variant eq "reference"} {
    file copy -force $out/sessions/$name.figures $means_file
    foreach clock {clk ring_clk} {
      puts [format "coupling_bound: %s: mean arrival of %s %.2f ps, reference register %s" $name $clock \
        [dict get $figures ${clock}_mean] [dict get $figures ${clock}_reference]]
    }
  }
  exit 0
}

if {$step ne "check"} {
  give_up "unknown step $step"
}

# Run sessions side by side, at most one for each thread, and fail after them if any failed
# Each session writes its log, and its progress lines are passed on as they come.
proc run_sessions {sessions} {
  global threads minutes out
  set ::running [dict create]
  set ::failed {}
  while {[llength $sessions] > 0 || [dict size $::running] > 0} {
    while {[dict size $::running] < $threads && [llength $sessions] > 0} {
      set sessions [lassign $sessions session]
      lassign $session name command
      set channel [open "|[list {*}$command] 2>@1" r]
      fconfigure $channel -blocking 0 -buffering line
      set log [open $out/logs/$name.log w]
      set timer [after [expr {$minutes * 60000}] [list stop_session $name $channel]]
      dict set ::running $name [list $channel $log $timer]
      fileevent $channel readable [list read_session $name]
      puts "coupling_bound: started $name, log $out/logs/$name.log"
    }
    vwait ::finished
  }
  if {[llength $::failed] > 0} {
    give_up "[llength $::failed] sessions failed: [join $::failed {, }]"
  }
}

# Pass on one session's output, and close it at its end
proc read_session {name} {
  lassign [dict get $::running $name] channel log timer
  while {[gets $channel line] >= 0} {
    puts $log $line
    if {[string match coupling_bound:* $line] || [string match abutted_timing:* $line]} {
      puts $line
    }
  }
  if {![eof $channel]} {
    return
  }
  after cancel $timer
  fconfigure $channel -blocking 1
  set failed [catch {close $channel} message]
  close $log
  dict unset ::running $name
  if {$failed} {
    lappend ::failed $name
    puts "coupling_bound: $name failed: [lindex [split $message \n] 0]"
    puts [exec tail -5 $::out/logs/$name.log]
  } else {
    puts "coupling_bound: $name done"
  }
  set ::finished $name
}

# Stop a session that ran past its time
proc stop_session {name channel} {
  puts "coupling_bound: $name ran past $::minutes minutes and is stopped"
  catch {exec kill {*}[pid $channel]}
  lappend ::failed "$name (time-out)"
}

# Start afresh
# Only a folder that this check made is emptied, to avoid losing files to a mistyped BOUND_OUT.
if {![file readable $odb]} {
  give_up "cannot read the database $odb"
}
if {$limit ne "" && ![string is double -strict $limit]} {
  give_up "BOUND_LIMIT_PS is \"$limit\", not a number of ps"
}
foreach name {PIXEL_PERIOD CROSSING_DELAY HALO_SHARE} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    give_up "$name gives no figure in ps (flow/grade.mk sets it from GRADE)"
  }
}
set results [file dirname $odb]
if {[file readable $results/clock_period.txt]} {
  set built_period [string trim [read_text $results/clock_period.txt]]
  if {$built_period != $::env(PIXEL_PERIOD)} {
    give_up "the block was built at $built_period ps and the check is set to $::env(PIXEL_PERIOD) ps (GRADE)"
  }
}
set netlist [expr {[info exists ::env(BOUND_NETLIST)] ? [file normalize $::env(BOUND_NETLIST)] : "$results/6_final.v"}]
if {![file readable $netlist]} {
  give_up "cannot read the netlist $netlist for the abutted row"
}
if {[file exists $out] && [llength [glob -nocomplain $out/*]] > 0 && ![file exists $out/.coupling_bound]} {
  give_up "$out holds other files"
}
file delete -force $out
file mkdir $out $out/sessions $out/logs $out/liberty
close [open $out/.coupling_bound w]
set started [clock seconds]
puts "coupling_bound: database $odb, netlist $netlist"
puts "coupling_bound: pixel clock $::env(PIXEL_PERIOD) ps, [expr {$limit eq "" ? "no limit" : "limit $limit ps"}], $threads threads"

# Extract the routed wires
set environment [list env BOUND_ODB=$odb BOUND_OUT=$out]
run_sessions [list [list extract [list {*}$environment BOUND_STEP=extract \
  openroad -exit -no_init -threads $threads $script]]]
if {![file readable $spef]} {
  give_up "the extraction wrote no $spef"
}

if {[info exists ::env(BOUND_CASE)]} {
  puts "coupling_bound: case $::env(BOUND_CASE)"
  source $::env(BOUND_CASE)
}

# Time the nominal seams and the reference sessions, and double the coupling
set abutted [list env ABUTTED_NETLIST=$netlist ABUTTED_SPEF=$spef ABUTTED_LIMIT_PS=none ABUTTED_THREADS=1]
set sessions [list [list seams_nominal [list {*}$abutted ABUTTED_OUT=$out/seams_nominal \
  sta -exit -no_init -no_splash tests/abutted_timing.tcl]]]
lappend sessions [list double [list {*}$environment BOUND_STEP=double openroad -exit -no_init -threads 1 $script]]
foreach corner $corners {
  foreach mode $modes {
    lappend sessions [list reference_${corner}_$mode [list {*}$environment BOUND_STEP=time BOUND_CORNER=$corner \
      BOUND_MODE=$mode BOUND_VARIANT=reference openroad -exit -no_init -threads 1 $script]]
  }
}
run_sessions $sessions

# Time the seams under the bound, and the nominal and bound sessions
# The seams run two sessions one after the other, so they start first.
set sessions [list [list seams_bound [list {*}$abutted ABUTTED_SPEF_MAX=$doubled ABUTTED_OUT=$out/seams_bound \
  sta -exit -no_init -no_splash tests/abutted_timing.tcl]]]
foreach variant {nominal bound} {
  foreach corner $corners {
    foreach mode $modes {
      lappend sessions [list ${variant}_${corner}_$mode [list {*}$environment BOUND_STEP=time BOUND_CORNER=$corner \
        BOUND_MODE=$mode BOUND_VARIANT=$variant openroad -exit -no_init -threads 1 $script]]
    }
  }
}
run_sessions $sessions

# Read every session's endpoints
# Each line must parse, each file must end with its count, and each endpoint must fall in a class.
set known [dict create]
foreach {class label empty} $classes {
  dict set known $class $label
}
set found [dict create]
foreach variant $variants {
  foreach corner $corners {
    foreach mode $modes {
      set name ${variant}_${corner}_$mode
      set file $out/sessions/$name.ends
      if {![file readable $file]} {
        give_up "$name wrote no endpoints"
      }
      set lines [split [string trimright [read_text $file] \n] \n]
      if {![regexp {^end (\d+)$} [lindex $lines end] -> count] || $count != [llength $lines] - 1} {
        give_up "$file does not end with its count"
      }
      set number 0
      foreach line [lrange $lines 0 end-1] {
        incr number
        if {![regexp {^(setup|hold) (\w+) (-?[0-9]+\.[0-9]+) (\S+) (\S+)$} $line -> check class slack end start]} {
          give_up "$file line $number: cannot parse \"$line\""
        }
        if {![dict exists $known $class]} {
          give_up "$name: the $check endpoint $end from $start falls in no class"
        }
        dict lappend found "$variant $corner $mode $check $class" [list $slack $end $start]
      }
      dict set found "$variant $corner $mode figures" [read_pairs $out/sessions/$name.figures]
    }
  }
}

# Sum up each class: worst slack and its endpoint, negative endpoints and their total
proc summary {entries} {
  set worst ""
  set negative 0
  set total 0.0
  foreach entry $entries {
    set slack [lindex $entry 0]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst $entry
    }
    if {$slack < 0} {
      incr negative
      set total [expr {$total + $slack}]
    }
  }
  return [list [llength $entries] {*}$worst $negative $total]
}

# Print a slack with one decimal, or a dash for none
proc slack_text {slack} {
  return [expr {$slack eq "-" ? "-" : [format %.1f $slack]}]
}

set lines {}
set figure_lines {}
set misses {}
set empty_classes {}
foreach mode $modes {
  foreach corner $corners {
    foreach {check path_delay} $checks {
      set corner_name [string tolower $corner]
      lappend lines "" "$mode, $check at $corner (ps)" \
        [format "%-14s %9s %8s %5s %9s %8s %5s %9s %5s  %s" class reference nominal neg TNS bound neg TNS \
          count "worst endpoint under the bound, from"]
      foreach variant $variants {
        set all_$variant {}
      }
      foreach {class label may_be_empty} $classes {
        foreach variant $variants {
          set key "$variant $corner $mode $check $class"
          set entries [expr {[dict exists $found $key] ? [dict get $found $key] : {}}]
          if {[llength $entries] == 0} {
            if {$check ni $may_be_empty} {
              lappend empty_classes "$class in $variant $corner $mode $check"
            }
            set summary_$variant {0 - - - 0 0.0}
            continue
          }
          lappend all_$variant {*}$entries
          set summary_$variant [summary $entries]
          lassign [set summary_$variant] count slack end start negative total
          if {$limit ne "" && $slack < $limit} {
            lappend misses [format "%s %s %s %s %s %.1f ps at %s" $variant $mode $corner $check $class $slack $end]
          }
          if {$variant ne "reference"} {
            lappend figure_lines [format "FIGURE %s_%s_%s_%s_%s_ps %.1f" $variant $check $corner_name $mode $class $slack]
          }
        }
        lassign $summary_nominal count nominal_slack - - nominal_negative nominal_total
        lassign $summary_bound bound_count bound_slack bound_end bound_start bound_negative bound_total
        lassign $summary_reference - reference_slack
        lappend lines [format "%-14s %9s %8s %5d %9.1f %8s %5d %9.1f %5d  %s from %s" $class [slack_text $reference_slack] \
          [slack_text $nominal_slack] $nominal_negative $nominal_total [slack_text $bound_slack] $bound_negative \
          $bound_total $bound_count $bound_end $bound_start]
      }
      foreach variant $variants {
        if {[llength [set all_$variant]] == 0} {
          give_up "$variant $corner $mode $check: no endpoint timed"
        }
        lassign [summary [set all_$variant]] count slack end start negative total
        lappend figure_lines [format "FIGURE %s_%s_%s_%s_ps %.1f" $variant $check $corner_name $mode $slack]
        lappend figure_lines [format "FIGURE %s_%s_%s_%s_tns_ps %.1f" $variant $check $corner_name $mode $total]
        lappend figure_lines [format "FIGURE %s_%s_%s_%s_negative %d" $variant $check $corner_name $mode $negative]
        lappend lines [format "%-14s %-9s %8.1f ps, %d negative, TNS %.1f ps, at %s from %s" all $variant $slack \
          $negative $total $end $start]
      }
    }
  }
}

# Read the seams' worst slack at each offset of the middle instance's clocks
set seam_lines {}
foreach variant {nominal bound} {
  set log $out/logs/seams_$variant.log
  set text [read_text $log]
  foreach {corner check} {SS setup FF hold} {
    set offsets 0
    foreach line [split $text \n] {
      if {[regexp "^abutted_timing: $corner worst $check across the seams at (\[-+\]\\d+) ps: (-?\[0-9.\]+) ps\$" \
          $line -> offset slack]} {
        incr offsets
        lappend seam_lines [format "%-8s %-6s %s %+4d ps  %8.1f" $variant $check $corner $offset $slack]
        if {$limit ne "" && $slack < $limit} {
          lappend misses [format "%s seams %s %s at %+d ps %.1f ps" $variant $corner $check $offset $slack]
        }
        set key seams_${variant}_${check}_[string tolower $corner]
        if {![info exists worst_seam($key)] || $slack < $worst_seam($key)} {
          set worst_seam($key) $slack
        }
      }
    }
    if {$offsets != 3} {
      give_up "$log gives $offsets of the 3 offsets of $check at $corner"
    }
  }
}
foreach key [lsort [array names worst_seam]] {
  lappend figure_lines [format "FIGURE %s_ps %.1f" $key $worst_seam($key)]
}

# Compare every port path end of the reference and nominal sessions
# An endpoint can end paths of several groups (a register behind a raw input also ends a reset path in
# the shift mode), so path ends are matched by endpoint and startpoint. Both sessions read the
# extraction once. The reference session counts a port's outside from the reference
# register's derated arrival, late in setup and early in hold, on the data's side of the check. An
# input's slack therefore moves by that register's offset from the mean arrival, and an output's by the
# same amount the other way. Any other difference with the same startpoint is a fault of the check.
set port_lines {}
set port_faults {}
foreach mode $modes {
  foreach corner $corners {
    set figures [dict get $found "reference $corner $mode figures"]
    set bound_figures [dict get $found "bound $corner $mode figures"]
    set offsets [dict create]
    foreach clock {clk ring_clk} {
      set mean [dict get $figures ${clock}_mean]
      dict set offsets $clock setup [expr {[dict get $figures ${clock}_reference_max] - $mean}]
      dict set offsets $clock hold [expr {$mean - [dict get $figures ${clock}_reference_min]}]
      lappend port_lines [format "%-5s %s %-8s mean %7.2f ps, reference register %+6.2f early and %+6.2f late, bound's own mean %+6.2f, %s" \
        $mode $corner $clock $mean [expr {-[dict get $offsets $clock hold]}] [dict get $offsets $clock setup] \
        [expr {[dict get $bound_figures ${clock}_own_mean] - $mean}] [dict get $figures ${clock}_reference]]
    }
    foreach {check path_delay} $checks {
      set reference [dict create]
      foreach {class label empty} $classes {
        if {[dict exists $found "reference $corner $mode $check $class"]} {
          foreach entry [dict get $found "reference $corner $mode $check $class"] {
            dict set reference [lrange $entry 1 2] [lindex $entry 0]
          }
        }
      }
      foreach class {north_inputs south_outputs halo_inputs halo_outputs ring_ports scan_links} {
        set changes {}
        set moved 0
        foreach entry [dict get $found "nominal $corner $mode $check $class"] {
          lassign $entry slack end start
          if {[string first / $start] >= 0 && [string first / $end] >= 0} {
            continue
          }
          if {![dict exists $reference [list $end $start]]} {
            incr moved
            continue
          }
          set reference_slack [dict get $reference [list $end $start]]
          set port [expr {[string first / $start] < 0 ? $start : $end}]
          set clock [expr {[regexp {^(ring_|scan_in\[15\]|scan_out\[15\])} $port] ? "ring_clk" : "clk"}]
          set expected [expr {($port eq $start ? 1 : -1) * [dict get $offsets $clock $check]}]
          set change [expr {$slack - $reference_slack}]
          lappend changes $change
          if {abs($change - $expected) > 0.05} {
            lappend port_faults [format "%s %s %s %s moved %+.3f ps, its reference register %+.3f ps" \
              $mode $corner $check $end $change $expected]
          }
        }
        if {[llength $changes] == 0} {
          if {$moved > 0} {
            lappend port_lines [format "%-5s %s %-5s %-14s no port path end with the same startpoint in both, %d left out" \
              $mode $corner $check $class $moved]
          }
          continue
        }
        set changes [lsort -real $changes]
        lappend port_lines [format "%-5s %s %-5s %-14s %4d port path ends moved %+6.2f to %+6.2f ps%s" \
          $mode $corner $check $class [llength $changes] [lindex $changes 0] [lindex $changes end] \
          [expr {$moved > 0 ? ", $moved left out for another startpoint" : ""}]]
      }
    }
  }
}
if {[llength $port_faults] > 0} {
  foreach fault [lrange $port_faults 0 9] {
    puts "coupling_bound: port fault: $fault"
  }
  give_up "[llength $port_faults] port endpoints moved by more than their reference register's offset"
}

# Compare the clock nets' wire capacitance and a clock pin's arrivals
set probe_lines {}
foreach corner $corners {
  foreach variant $variants {
    set figures [dict get $found "$variant $corner func figures"]
    lappend probe_lines [format "%s %-9s %d clock nets, wire %8.1f fF early %8.1f fF late, %s early %7.2f late %7.2f ps" \
      $corner $variant [dict get $figures clock_nets] [dict get $figures clock_wire_min_ff] \
      [dict get $figures clock_wire_max_ff] [dict get $figures clk_reference] [dict get $figures clk_reference_min] \
      [dict get $figures clk_reference_max]]
  }
  set nominal [dict get $found "nominal $corner func figures"]
  set bound [dict get $found "bound $corner func figures"]
  set wire [dict get $nominal clock_wire_max_ff]
  set early [dict get $bound clock_wire_min_ff]
  set late [dict get $bound clock_wire_max_ff]
  if {!($early < $wire && $late > $wire) || abs($early + $late - 2 * $wire) > 1e-3 * $wire} {
    give_up [format "%s: the bound's clock wires hold %.1f fF early and %.1f fF late against %.1f fF nominal, not the coupling removed and doubled" \
      $corner $early $late $wire]
  }
}

# Write the table
set minutes_taken [expr {([clock seconds] - $started) / 60.0}]
set report [concat [list "coupling_bound: $odb, pixel clock $::env(PIXEL_PERIOD) ps" \
  "reference: sign-off's ports, nominal: ports at the nominal mean arrival, bound: coupling removed early and doubled late" \
  "neg and TNS: negative endpoints and their total, count: endpoints of the class"] \
  $lines [list "" "Seams, three abutted instances, middle clocks early or late (ps)"] $seam_lines \
  [list "" "Ports, reference register against the mean arrival"] $port_lines \
  [list "" "Clock wires and the clk reference register's arrival"] $probe_lines [list ""] $figure_lines \
  [list [format "FIGURE coupling_bound_minutes %.1f" $minutes_taken]] \
  [expr {[llength $misses] > 0 ? [list "" "Below the limit of $limit ps" {*}$misses] : {}}]]
set channel [open $out/coupling_bound.txt w]
puts $channel [join $report \n]
close $channel
foreach line $report {
  puts "coupling_bound: $line"
}

# Judge
if {[llength $empty_classes] > 0} {
  give_up "no endpoint in [llength $empty_classes] classes: [join [lrange $empty_classes 0 5] {; }]"
}
if {[llength $misses] > 0} {
  give_up "[llength $misses] class figures below the limit of $limit ps"
}
puts [format "coupling_bound: every corner, mode, session and class present, table in %s, %.1f minutes" \
  $out/coupling_bound.txt $minutes_taken]
puts "coupling_bound: [expr {$limit eq "" ? "PASS, figures only, no limit given" : "PASS, every slack at least $limit ps"}]"
exit 0
