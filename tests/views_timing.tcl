# Liberty models against the routed block

set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

set build [expr {[info exists ::env(VIEWS_BUILD)] ? $::env(VIEWS_BUILD) : "build/flow"}]
set models [expr {[info exists ::env(VIEWS_MODELS)] ? $::env(VIEWS_MODELS) : "$build/views"}]
set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$build/views/tamworth_rms.spef"}]
set out [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "build/checks/views_timing"}]
set table_file [expr {[info exists ::env(VIEWS_TABLE)] ? $::env(VIEWS_TABLE) : "build/checks/views_timing.txt"}]
set corners {SS TT FF}
set limit 10.0

# The first load is the functional mode's own. The second reads the tables further along their
# load axis, where the wire between the output buffer and the pin counts for more.
set output_loads {5 20}

# Convert seconds to picoseconds
proc ps {value} {
  return [expr {$value * 1e12}]
}

# Time every port arc of the design in memory and write one list an arc
# Input figures are the model's own measure: how long before the capturing edge at the clock port
# the data must be stable (setup), and how long after it (hold), with the insertion delay inside.
# The outputs carry the first load on entry, and reload runs after each change of load.
proc write_arcs {file reload} {
  global output_loads
  set channel [open $file w]
  set count 0

  # Sort the ports
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend data_inputs $port
    }
  }
  set clocks [lmap clock [all_clocks] {get_name $clock}]

  # Time the outputs from each clock at each load
  foreach load $output_loads {
    if {$load != [lindex $output_loads 0]} {
      set_load $load [all_outputs]
      eval $reload
    }
    foreach clock $clocks {
      foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          foreach {side label} {max latest min earliest} {
            set path [lindex [find_timing_paths -unconstrained -from [get_clocks $clock] -path_delay $side \
              -${edge}_to $port] 0]
            if {$path ne ""} {
              puts $channel [list output $name $clock "$label, $load fF" $edge [ps [$path data_arrival_time]]]
              incr count
            }
          }
        }
      }
    }
  }
  puts "views_timing: timed the outputs at [join $output_loads { and }] fF"

  # Time the inputs against each capturing clock, launched by that clock
  foreach clock $clocks {
    foreach other $clocks {
      unset_input_delay -clock $other $data_inputs
    }
    set_input_delay 0 -clock $clock $data_inputs
    foreach port $data_inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach {side arc} {max setup min hold} {
          set worst ""
          foreach path [find_timing_paths -path_delay $side -${edge}_from $port -to [get_clocks $clock] \
                          -group_path_count 100 -endpoint_path_count 1] {
            set arrival [$path data_arrival_time]
            set latency [$path target_clk_delay]
            set margin [$path margin]
            set figure [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
            if {$worst eq "" || $figure > $worst} {
              set worst $figure
            }
          }
          if {$worst ne ""} {
            puts $channel [list input $name $clock "$arc to $clock" $edge [ps $worst]]
            incr count
          }
        }
      }
    }

    # Find combinational paths from the inputs to the outputs
    set reached {}
    foreach path [find_timing_paths -unconstrained -from $data_inputs -to [all_outputs] -group_path_count 1000 \
                    -endpoint_path_count 1] {
      lappend reached [get_full_name [$path pin]]
    }
    foreach output [lsort -unique $reached] {
      foreach port $data_inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          foreach {side label} {max latest min earliest} {
            set path [lindex [find_timing_paths -unconstrained -from $port -path_delay $side \
              -${edge}_to [get_ports $output]] 0]
            if {$path ne ""} {
              puts $channel [list through $output $name "$label from $name" $edge [ps [$path data_arrival_time]]]
              incr count
            }
          }
        }
      }
    }
    puts "views_timing: timed the inputs against $clock, [llength [lsort -unique $reached]] outputs reached\
      through logic alone"
  }
  foreach clock $clocks {
    unset_input_delay -clock $clock $data_inputs
  }

  close $channel
  return $count
}

# Run one timing session, keep its log and pass its progress on
proc run_session {corner side command} {
  global out
  set ::env(VIEWS_CORNER) $corner
  set ::env(VIEWS_SIDE) $side
  set ran [run_logged views_timing $out/[string tolower $corner]_$side.log $command]
  unset ::env(VIEWS_CORNER) ::env(VIEWS_SIDE)
  return $ran
}

# Time one side of one corner in a session of its own
if {[info exists ::env(VIEWS_SIDE)]} {
  set side $::env(VIEWS_SIDE)
  set corner $::env(VIEWS_CORNER)
  set arcs_file $out/[string tolower $corner]_$side.arcs
  file delete $arcs_file
  puts "views_timing: $corner $side: loading"

  if {$side eq "block"} {
    # Load the routed block at this corner
    source tests/corner_liberty.tcl
    read_corner_liberty $corner
    read_db $build/results/6_final.odb
    read_spef $spef

    read_sdc constraints/views.sdc
    set_propagated_clock [all_clocks]

    # Load the outputs before the first timing, and read the parasitics again after each change
    # A load set after the first timing reaches the output pins only in part, because the reduced
    # wires are kept (at SS bayer_frame_start read 420.9 ps at 5 fF in place of 429.5 ps).
    set_load [lindex $output_loads 0] [all_outputs]
    set reload [list read_spef $spef]

    # Collect the insertion delay to the registers, as the model's clock tree paths do
    set insertion {}
    foreach clock [all_clocks] {
      set port [get_full_name [lindex [get_property $clock sources] 0]]
      sta::with_output_to_variable report [list report_clock_latency -clock [get_name $clock] -digits 4]
      set latencies [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $report]
      if {[llength $latencies] != 6} {
        error "cannot read the latency of [get_name $clock] from report_clock_latency"
      }
      set scale [expr {[sta::unit_scale time] * 1e12}]
      foreach {line low high} $latencies edge {rise fall} {
        lappend insertion [list insertion $port [get_name $clock] "insertion min" $edge [expr {$low * $scale}]]
        lappend insertion [list insertion $port [get_name $clock] "insertion max" $edge [expr {$high * $scale}]]
      }
    }
  } else {
    # Read the late model for the latest paths and the early model for the earliest, as the chip does
    set lower [string tolower $corner]
    set liberty $models/tamworth_rms_$lower.lib
    set early_liberty $models/tamworth_rms_${lower}_early.lib
    read_liberty -max $liberty
    read_liberty -min $early_liberty
    set cell [lindex [get_lib_cells -quiet tamworth_rms_$lower/tamworth_rms] 0]
    if {$cell eq ""} {
      error "$liberty has no cell tamworth_rms in a library tamworth_rms_$lower"
    }
    if {[get_lib_cells -quiet tamworth_rms_${lower}_early/tamworth_rms] eq ""} {
      error "$early_liberty has no cell tamworth_rms in a library tamworth_rms_${lower}_early"
    }

    # Wrap the model in a top level with the same ports
    set names {}
    set declarations {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} {
        continue
      }
      set name [get_name $port]
      set range ""
      if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
          regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
          lappend bits $bit
        }
        $members finish
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
      }
      lappend names $name
      lappend declarations "  [get_property $port direction] $range$name;"
    }
    $ports finish
    file mkdir $out
    set wrapper $out/${lower}_wrapper.v
    set file [open $wrapper w]
    puts $file "module tamworth_rms_wrapper ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  tamworth_rms block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design tamworth_rms_wrapper
    read_sdc constraints/views.sdc
    set_propagated_clock [all_clocks]
    set_load [lindex $output_loads 0] [all_outputs]
    set reload ""

    # Read the clock tree paths from the models' text, because the timer does not apply them
    # The shortest insertion is taken from the early model and the longest from the late one.
    set insertion {}
    foreach {bound label file} [list min "insertion min" $early_liberty max "insertion max" $liberty] {
      set channel [open $file]
      set text [read $channel]
      close $channel
      if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        error "$file does not give time in ps"
      }
      foreach clock [all_clocks] {
        set port [get_full_name [lindex [get_property $clock sources] 0]]
        set start [string first "pin(\"$port\")" $text]
        if {$start < 0} {
          continue
        }
        set end [string first "\n    pin(" $text [expr {$start + 1}]]
        set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
        set pattern [format {timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-0-9.]+)"\);} $bound]
        if {[regexp $pattern $body -> rise fall]} {
          lappend insertion [list insertion $port [get_name $clock] $label rise $rise]
          lappend insertion [list insertion $port [get_name $clock] $label fall $fall]
        }
      }
    }
  }

  # Time the port arcs
  puts "views_timing: $corner $side: loaded, timing the ports"
  set count [write_arcs $arcs_file.part $reload]
  set file [open $arcs_file.part a]
  foreach line $insertion {
    puts $file $line
  }
  close $file
  file rename -force $arcs_file.part $arcs_file
  puts "views_timing: $corner $side: [expr {$count + [llength $insertion]}] arcs written to $arcs_file"
  exit 0
}

source tests/run_logged.tcl

# Stop with a failure that names the cause
proc give_up {message} {
  puts "views_timing: $message"
  puts "views_timing: FAIL"
  exit 1
}

# Check the inputs
file mkdir $out
if {[info exists ::env(VIEWS_CASE)]} {
  puts "views_timing: case $::env(VIEWS_CASE)"
  source $::env(VIEWS_CASE)
}
set needed [list $build/results/6_final.odb $spef constraints/views.sdc]
foreach corner $corners {
  set lower [string tolower $corner]
  lappend needed $models/tamworth_rms_$lower.lib $models/tamworth_rms_${lower}_early.lib
}
foreach file $needed {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
set ::env(VIEWS_BUILD) [file normalize $build]
set ::env(VIEWS_MODELS) [file normalize $models]
set ::env(VIEWS_OUT) [file normalize $out]
set ::env(VIEWS_SPEF) [file normalize $spef]
puts "views_timing: block from $build, models from $models, limit $limit ps"

# Read the arcs that one session wrote
proc read_arcs {file} {
  set arcs {}
  if {![file readable $file]} {
    return ""
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  foreach line $lines {
    lassign $line kind port clock arc edge value
    dict set arcs [list $kind $port $clock $arc $edge] $value
  }
  if {[dict size $arcs] == 0} {
    return ""
  }
  return $arcs
}

# Name the group of a port, its bus without the bit
proc group_of {port} {
  regsub {\[\d+\]$} $port {} base
  return $base
}

# Write one table row
proc row {group arc block model difference where result} {
  return [format "%-22s %-28s %9s %9s %7s  %-28s %s" $group $arc $block $model $difference $where $result]
}

# Compare each corner
set kinds {input output through insertion}
set report {}
set all_details {}
set members {}
set failures {}
set worst_all ""
set worst_sides {early "" late ""}
foreach corner $corners {
  set lower [string tolower $corner]
  puts "views_timing: $corner: timing the block"
  set block_ran [run_session $corner block [list openroad -no_init -exit -threads 4 $script]]
  puts "views_timing: $corner: timing the model"
  set model_ran [run_session $corner model [list sta -no_init -exit -threads 4 $script]]
  set block [read_arcs $out/${lower}_block.arcs]
  set model [read_arcs $out/${lower}_model.arcs]
  if {!$block_ran || !$model_ran || $block eq "" || $model eq ""} {
    lappend failures "$corner not compared, a timing session failed"
    lappend report "Corner $corner: not compared, a timing session failed" ""
    continue
  }

  # Compare every arc and keep the worst of each port group
  set details {}
  set groups {}
  set over 0
  set over_by_arc {}
  set missing 0
  set worst ""
  set worst_where ""
  set sides {early "" late ""}
  set keys [lsort -unique [concat [dict keys $block] [dict keys $model]]]
  foreach key $keys {
    lassign $key kind port clock arc edge
    set in_block [dict exists $block $key]
    set in_model [dict exists $model $key]
    set group [list [lsearch $kinds $kind] [group_of $port] $clock $arc]
    dict lappend members $corner,$group $port
    if {!$in_block || !$in_model} {
      incr missing
      set result [expr {$in_block ? "MISSING in the model" : "MISSING in the block"}]
      set block_text [expr {$in_block ? [format %.1f [dict get $block $key]] : "-"}]
      set model_text [expr {$in_model ? [format %.1f [dict get $model $key]] : "-"}]
      lappend details [row $port $arc $block_text $model_text - $edge $result]
      dict set groups $group [list 1e9 $block_text $model_text - "$port $edge" $result]
      puts "views_timing: $corner: $port $arc $edge $result"
      continue
    }
    set block_value [dict get $block $key]
    set model_value [dict get $model $key]
    set difference [expr {$model_value - $block_value}]
    set size [expr {abs($difference)}]
    set result [expr {$size > $limit ? "OVER" : "pass"}]
    if {$size > $limit} {
      incr over
      dict incr over_by_arc $arc
    }
    if {$worst eq "" || $size > $worst} {
      set worst $size
      set worst_where "$port $arc $edge"
    }
    set side [expr {[regexp {^(earliest|hold|insertion min)} $arc] ? "early" : "late"}]
    if {[dict get $sides $side] eq "" || $size > [lindex [dict get $sides $side] 0]} {
      dict set sides $side [list $size "$port $arc $edge"]
    }
    set cells [list [format %.1f $block_value] [format %.1f $model_value] [format %+.1f $difference]]
    lappend details [row $port $arc {*}$cells $edge $result]
    if {![dict exists $groups $group] || $size > [lindex [dict get $groups $group] 0]} {
      dict set groups $group [list $size {*}$cells "$port $edge" $result]
    }
  }

  # Order the group rows by kind of arc and port
  set summary {}
  foreach group [lsort -dictionary [dict keys $groups]] {
    lassign $group order base clock arc
    lassign [dict get $groups $group] size block_text model_text difference where result
    set bits {}
    foreach port [lsort -unique [dict get $members $corner,$group]] {
      if {[regexp {\[(\d+)\]$} $port -> bit]} {
        lappend bits $bit
      }
    }
    set name $base
    if {[llength $bits] > 1} {
      set name "$base\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
    } elseif {[llength $bits] == 1} {
      set name "$base\[$bits\]"
    }
    lappend summary [row $name $arc $block_text $model_text $difference $where $result]
  }

  set compared [expr {[llength $keys] - $missing}]
  set verdict [expr {$over == 0 && $missing == 0 ? "PASS" : "FAIL"}]
  set worst_text [expr {$worst eq "" ? "none" : "[format %.1f $worst] ps ($worst_where)"}]
  set side_texts {}
  dict for {side entry} $sides {
    lassign $entry size where
    lappend side_texts [expr {$size eq "" ? "$side model none" : "$side model [format %.1f $size] ps ($where)"}]
    if {$size ne "" && ([dict get $worst_sides $side] eq "" || $size > [dict get $worst_sides $side])} {
      dict set worst_sides $side $size
    }
  }
  set line "$corner: worst difference $worst_text, $over of $compared compared arcs over $limit ps,\
    $missing missing on one side"
  puts "views_timing: $corner: worst difference [join $side_texts {, }]"
  puts "views_timing: [row {Port group} Arc {Block ps} {Model ps} {Diff} {Worst at} Result]"
  foreach summary_row $summary {
    puts "views_timing: $summary_row"
  }
  puts "views_timing: $line, $verdict"
  dict for {arc count} $over_by_arc {
    puts "views_timing: $corner: over $limit ps on $arc: $count [expr {$count == 1 ? "arc" : "arcs"}]"
  }
  if {$verdict ne "PASS"} {
    lappend failures $line
  }
  if {$worst ne "" && ($worst_all eq "" || $worst > $worst_all)} {
    set worst_all $worst
  }
  lappend report "Corner $corner" "" [row {Port group} Arc {Block ps} {Model ps} {Diff} {Worst at} Result] \
    {*}$summary "" "Result: $line, $verdict" "Worst difference: [join $side_texts {, }]"
  dict for {arc count} $over_by_arc {
    lappend report "Over the limit on $arc: $count [expr {$count == 1 ? "arc" : "arcs"}]"
  }
  lappend report ""
  dict set all_details $corner $details
}

# Write the table
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
file mkdir [file dirname $table_file]
set table [open $table_file w]
puts $table "Tamworth-RMS Liberty models against the routed block"
puts $table ""
puts $table "Block: $build/results/6_final.odb with $spef"
puts $table "Models: $models, the late model read with -max and the early model with -min"
puts $table "Constraints: constraints/views.sdc, propagated clocks, no driving cell, outputs loaded with\
  [join $output_loads { and }] fF"
puts $table "Inputs: setup and hold requirement in ps before and after the capturing edge at the clock port."
puts $table "Outputs: arrival in ps after the launching edge at the clock port."
puts $table "Clock ports: insertion delay in ps from the clock port to the registers."
puts $table "Earliest arrivals, hold and the shortest insertion come from the early model, the rest from the late one."
puts $table "Difference: model minus block, limit $limit ps either way."
puts $table ""
foreach line $report {
  puts $table $line
}
foreach corner [dict keys $all_details] {
  puts $table "Every arc at $corner"
  puts $table ""
  puts $table [row Port Arc {Block ps} {Model ps} {Diff} Edge Result]
  foreach line [dict get $all_details $corner] {
    puts $table $line
  }
  puts $table ""
}
puts $table "Verdict: $verdict"
close $table
puts "views_timing: table written to $table_file"

foreach failure $failures {
  puts "views_timing: FAIL $failure"
}
puts "views_timing: $verdict"
if {$worst_all ne ""} {
  puts [format "FIGURE views_worst_diff_ps %.1f" $worst_all]
}
dict for {side size} $worst_sides {
  if {$size ne ""} {
    puts [format "FIGURE views_worst_%s_diff_ps %.1f" $side $size]
  }
}
if {$verdict ne "PASS"} {
  exit 1
}
