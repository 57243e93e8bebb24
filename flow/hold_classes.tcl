# Hold endpoints by class

set launch_folder [pwd]
cd [file dirname [file dirname [file normalize [info script]]]]
source tests/corner_liberty.tcl

set window_ps 60.0

# Take a path from the environment, relative to the folder that the script was started from
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set value $::env($name)
    if {$value eq "estimate"} {
      return $value
    }
    return [file normalize [file join $::launch_folder $value]]
  }
  return [file normalize $default]
}

# Stop with a failure that names the cause
proc give_up {message} {
  puts "hold_classes: $message"
  puts "hold_classes: FAIL"
  exit 1
}

# Convert seconds to picoseconds
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

set odb [setting HOLD_ODB build/flow/results/6_final.odb]
set spef [setting HOLD_SPEF build/signoff/tamworth_rms/parasitics/FF.spef]
set out [setting HOLD_OUT build/hold_classes]

# Load the block at FF
if {![file readable $odb]} {
  give_up "cannot read the database $odb"
}
if {[catch {read_corner_liberty FF} message]} {
  give_up $message
}
if {[catch {read_db $odb} message]} {
  give_up "$odb: $message"
}
set block [ord::get_db_block]
puts "hold_classes: database $odb at FF"

# Read parasitics before the constraints, so that the port references follow the extracted tree
if {$spef eq "estimate"} {
  source [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "hold_classes: note: wires estimated from placement, not extracted"
} elseif {[file readable $spef]} {
  if {[catch {read_spef $spef} message]} {
    give_up "$spef: $message"
  }
  puts "hold_classes: parasitics from $spef"
} else {
  give_up "cannot read the parasitics $spef (HOLD_SPEF=estimate takes placement estimates)"
}

# Read the flow's constraints as the tree stage's repair does
# They leave scan enable and test mode free, so that the scan links are timed at the pixel clock.
if {![info exists ::env(FLOW_SDC)]} {
  set ::env(FLOW_SDC) [file normalize constraints/flow.sdc]
}
if {![file readable $::env(FLOW_SDC)]} {
  give_up "cannot read the constraints $::env(FLOW_SDC)"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLOW_SDC)} message]} {
  give_up "$::env(FLOW_SDC): $message"
}
set_propagated_clock [all_clocks]
puts "hold_classes: constraints from $::env(FLOW_SDC), clocks propagated"

# Note the mean clock arrival, where the port delays count from
set mean_ps [dict create]
foreach clock {clk ring_clk} {
  dict set mean_ps $clock [mean_clock_arrival $clock]
  puts [format "hold_classes: mean arrival of %s %.1f ps" $clock [dict get $mean_ps $clock]]
}

# Count the hold buffers in the block
# The flow's hold repair names each buffer that it adds hold followed by a number.
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
  }
}
puts "hold_classes: $hold_buffers hold buffers in the block"
if {$hold_buffers == 0} {
  give_up "no cell is named as a hold buffer (hold followed by a number)"
}

# Class names, in table order
set classes {
  scan_links "Scan links, QN to SI"
  sram "SRAM write data and address"
  register "Register to register"
  inputs "Halo, ring and raw inputs"
  test "Scan enable and test mode"
  outputs "Halo, ring and Bayer outputs"
}

# Split a pin name into instance and pin
proc split_pin {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
    return [list "" $name]
  }
  return [list $instance $pin]
}

# Put a path end in a class by its start and end
proc classify {path_end start_name end_name} {
  if {[$path_end is_output_delay]} {
    if {[regexp {^(halo_[we]_out_|ring_out_|bayer_)} $end_name]} {
      return outputs
    }
    if {[string match scan_out* $end_name]} {
      return scan_links
    }
    return ""
  }
  if {$start_name in {scan_en test_mode}} {
    return test
  }
  if {[regexp {^(halo_[we]_in_|ring_in_|raw_)} $start_name]} {
    return inputs
  }
  lassign [split_pin $end_name] instance pin
  set master [[[[$path_end pin] instance] cell] name]
  if {$pin eq "SI" && [string match SDFH* $master]} {
    return scan_links
  }
  if {$master eq "fakeram7_256x256"} {
    return sram
  }
  if {[lindex [split_pin $start_name] 0] ne ""} {
    return register
  }
  return ""
}

# Time every hold endpoint
puts "hold_classes: timing every hold endpoint"
set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
puts "hold_classes: [llength $path_ends] hold endpoints timed"
if {[llength $path_ends] == 0} {
  give_up "no hold endpoint is timed"
}

# Classify each endpoint and note the hold buffers and clocks of its worst path
# Asking for a pin's clock arrival inside the loop over the path ends crashed the session, so the loop
# keeps names and numbers only, and the arrivals are looked up afterwards.
set timed [dict create]
set found {}
set unclassified {}
foreach path_end $path_ends {
  set path [$path_end path]
  set start_pin [[$path start_path] pin]
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name [$path_end pin]]
  set class [classify $path_end $start_name $end_name]
  set slack_ps [ps [$path_end slack]]
  if {$class eq ""} {
    if {$slack_ps < $window_ps} {
      lappend unclassified [format "%.1f ps %s to %s" $slack_ps $start_name $end_name]
    }
    continue
  }
  dict incr timed $class
  if {$slack_ps >= $window_ps} {
    continue
  }

  # Walk the data part of the path, from its end back to its start
  set buffers {}
  set launch_clock_pin ""
  set pins [$path pins]
  set index 0
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[regexp {^(hold[0-9]+)/} $name -> buffer] && $buffer ni $buffers} {
      lappend buffers $buffer
    }
    if {$name eq $start_name} {
      if {$index + 1 < [llength $pins]} {
        set launch_clock_pin [get_full_name [lindex $pins $index+1]]
      }
      break
    }
    incr index
  }
  set capture_ps [expr {[$path_end is_output_delay] ? "" : [ps [$path_end target_clk_delay]]}]
  lappend found [list $class $slack_ps $start_name $end_name $buffers $launch_clock_pin \
    [get_name [$path_end target_clk]] [ps [[$path start_path] arrival]] $capture_ps \
    [ps [$path_end data_required_time]] [ps [$path_end margin]] [ps [$path_end clk_skew]]]
}
set path_ends {}
puts "hold_classes: [llength $found] endpoints within $window_ps ps of their hold requirement"
if {[llength $unclassified] > 0} {
  foreach line [lrange $unclassified 0 9] {
    puts "hold_classes:   unclassified $line"
  }
  give_up "[llength $unclassified] endpoints within $window_ps ps fit no class"
}

# Work out the skew and launch of each path
# Skew is the capture clock's arrival less the common path's pessimism and the launch clock's arrival, with
# a port taken at the mean arrival. The path end gives the required time, which holds the uncertainty
# less the pessimism, and a clock skew, which holds the uncertainty plus the pessimism, so the two are
# split here and checked against the report of each class's worst path.
set records [dict create]
set launch_arrivals [dict create]
foreach entry $found {
  lassign $entry class slack_ps start_name end_name buffers launch_clock_pin clock start_ps capture_ps \
    required_ps margin_ps clock_skew_ps
  set mean [dict get $mean_ps $clock]
  set uncertainty ""
  set pessimism ""
  if {$launch_clock_pin ne "" && ![dict exists $launch_arrivals $launch_clock_pin]} {
    dict set launch_arrivals $launch_clock_pin [get_property [get_pins $launch_clock_pin] arrival_min_rise]
  }
  if {$launch_clock_pin eq ""} {
    set launch_text [format "port %+.1f" [expr {$start_ps - $mean}]]
    set skew_ps [expr {$capture_ps - $mean}]
  } elseif {$capture_ps eq ""} {
    set launch_ps [dict get $launch_arrivals $launch_clock_pin]
    set launch_text [format "%.1f" [expr {$start_ps - $launch_ps}]]
    set skew_ps [expr {$mean - $launch_ps}]
  } else {
    set launch_ps [dict get $launch_arrivals $launch_clock_pin]
    set launch_text [format "%.1f" [expr {$start_ps - $launch_ps}]]
    set sum [expr {$launch_ps - $capture_ps - $clock_skew_ps}]
    set difference [expr {$required_ps - $capture_ps - $margin_ps}]
    set uncertainty [expr {($sum + $difference) / 2.0}]
    set pessimism [expr {($sum - $difference) / 2.0}]
    set skew_ps [expr {$capture_ps - $pessimism - $launch_ps}]
  }
  dict lappend records $class [list $slack_ps $skew_ps $launch_text $buffers $start_name $end_name \
    $uncertainty $pessimism]
}

# Report the worst path of a class and read its check back
# Returns the uncertainty, the pessimism credit, the hold time or external delay and the slack, in picoseconds.
proc worst_path_report {file_name end_name slack_ps} {
  set end [get_ports -quiet $end_name]
  if {[llength $end] == 0} {
    set end [get_pins $end_name]
  }
  report_checks -path_delay min -to $end -format full_clock_expanded -digits 3 > $file_name
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  set figures [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> value]} {
      dict set figures uncertainty $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(library hold time|output external delay)} $line -> value]} {
      dict set figures requirement $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      dict set figures pessimism $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
      dict set figures slack $value
    }
  }
  foreach key {uncertainty pessimism requirement slack} {
    if {![dict exists $figures $key]} {
      give_up "cannot find the $key in the report of $end_name ($file_name)"
    }
  }
  if {abs([dict get $figures slack] - $slack_ps) > 0.01} {
    give_up [format "the report of %s gives %.3f ps of slack, the path end %.3f ps" \
      $end_name [dict get $figures slack] $slack_ps]
  }
  return $figures
}

# Return the median of a list of numbers
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# Sum up each class
file mkdir $out
set rows {}
set empty {}
set all_buffers [dict create]
set total 0
foreach {class label} $classes {
  set entries [expr {[dict exists $records $class] ? [dict get $records $class] : {}}]
  set timed_count [expr {[dict exists $timed $class] ? [dict get $timed $class] : 0}]
  if {[llength $entries] == 0} {
    lappend empty "$label ($timed_count timed)"
    continue
  }
  incr total [llength $entries]
  set buffers [dict create]
  foreach entry $entries {
    foreach buffer [lindex $entry 3] {
      dict set buffers $buffer 1
      dict set all_buffers $buffer 1
    }
  }
  set worst [lindex [lsort -real -index 0 $entries] 0]
  lassign $worst slack_ps skew_ps launch_text path_buffers start_name end_name uncertainty pessimism
  set figures [worst_path_report $out/worst_$class.txt $end_name $slack_ps]
  if {$uncertainty ne "" && (abs($uncertainty - [dict get $figures uncertainty]) > 0.01
      || abs($pessimism + [dict get $figures pessimism]) > 0.01)} {
    give_up [format "the report of %s gives %.3f ps of uncertainty and %.3f ps of pessimism, the path end %.3f and %.3f" \
      $end_name [dict get $figures uncertainty] [dict get $figures pessimism] $uncertainty [expr {-$pessimism}]]
  }
  puts [format "hold_classes: %s, worst %.1f ps from %s to %s" $label $slack_ps $start_name $end_name]
  lappend rows [list $label [llength $entries] $timed_count [dict size $buffers] \
    [format %+.1f [median [lmap entry $entries {lindex $entry 1}]]] [format %+.1f $skew_ps] $launch_text \
    [format "%.1f + %.1f" [dict get $figures requirement] [dict get $figures uncertainty]] [format %.1f $slack_ps]]
}
if {[llength $empty] > 0} {
  give_up "no endpoint within $window_ps ps in [join $empty {, }]"
}

# Write every endpoint within the window
set channel [open $out/endpoints.txt w]
puts $channel [format "%-11s %8s %8s %-12s %7s  %s" class "slack" "skew" "launch" buffers "start -> end"]
foreach {class label} $classes {
  foreach entry [lsort -real -index 0 [dict get $records $class]] {
    lassign $entry slack_ps skew_ps launch_text buffers start_name end_name
    puts $channel [format "%-11s %8.1f %+8.1f %-12s %7d  %s -> %s" $class $slack_ps $skew_ps $launch_text \
      [llength $buffers] $start_name $end_name]
  }
}
close $channel

# Collect the cells between a link port and its register
# An input is followed forward and an output backward, through every cell that is neither a register nor
# an SRAM.
proc link_cells {bterm} {
  set cells [dict create]
  set nets [list [$bterm getNet]]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {$forward != [$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst isBlock] || [$inst findITerm CLK] ne "NULL" || [dict exists $cells [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach next [$inst getITerms] {
        if {[$next getNet] eq "NULL" || [[$next getNet] getSigType] in {POWER GROUND}} {
          continue
        }
        if {($forward && [$next getIoType] eq "OUTPUT") || (!$forward && [$next isInputSignal])} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return [dict keys $cells]
}

# Count the hold buffers on the halo and ring links
set links [dict create inputs {} outputs {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(halo_[we]_(in|out)_|ring_(in|out)_)} $name -> prefix side_halo side_ring]} {
    continue
  }
  set side [expr {"$side_halo$side_ring" eq "in" ? "inputs" : "outputs"}]
  set count [llength [lsearch -all -regexp [link_cells $bterm] {^hold[0-9]+$}]]
  dict lappend links $side [list $name $count]
}
set link_text {}
set link_total 0
dict for {side ports} $links {
  if {[llength $ports] == 0} {
    give_up "no halo or ring $side found"
  }
  set counts [lmap port $ports {lindex $port 1}]
  set sum [tcl::mathop::+ {*}$counts]
  incr link_total $sum
  lappend link_text [format "%s %d on %d ports (%d to %d a port)" $side $sum [llength $ports] \
    [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
  puts "hold_classes: link [lindex $link_text end]"
}

# Print the table
set header {Class "Under 60 ps" Timed "Hold buffers" "Median skew" "Worst skew" "Clock to output" "Hold requirement" "Worst slack"}
set widths {28 11 6 12 11 10 15 16 11}
set table {}
lappend table "Hold endpoints within $window_ps ps at FF, $odb"
lappend table "Parasitics $spef"
lappend table ""
set line {}
foreach text $header width $widths {
  lappend line [format "%-*s" $width $text]
}
lappend table [join $line "  "]
foreach row $rows {
  set line {}
  foreach text $row width $widths {
    lappend line [format "%-*s" $width $text]
  }
  lappend table [join $line "  "]
}
lappend table ""
lappend table "Times in ps. Skew is the capture clock's arrival less the common path's pessimism and the launch clock's"
lappend table "arrival, with a port at the mean arrival."
lappend table "Hold buffers are counted once a class, on the worst paths of its endpoints."
lappend table "$total endpoints within the window, [dict size $all_buffers] hold buffers on their worst paths of $hold_buffers in the block"
lappend table "Link hold buffers: [join $link_text {, }]"
set channel [open $out/hold_classes.txt w]
puts $channel [join $table \n]
close $channel
puts [join $table \n]
puts "hold_classes: table in $out/hold_classes.txt, worst paths in $out/worst_*.txt"

puts "FIGURE hold_buffers $hold_buffers"
puts "FIGURE link_hold_buffers $link_total"
