# Hand-off views

set step $::env(VIEWS_STEP)
set odb $::env(VIEWS_ODB)
set folder $::env(VIEWS_DIR)
set given_spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]
file mkdir $folder
puts "views: $step from $odb"

# Name the parasitics, the sign-off's when given (one file, or its folder with one file a corner)
set spef $folder/tamworth_rms.spef
if {$given_spef ne ""} {
  set spef $given_spef
  if {[file isdirectory $spef]} {
    set spef $spef/$step.spef
  }
}

if {$step eq "abstract"} {
  read_db $odb

  # Write the abstract
  # The flow's -bloat_occupied_layers would lay one obstruction over the whole die on every layer
  # in use, M9 included, and bury the supply pins under it.
  set lef $folder/tamworth_rms.lef
  write_abstract_lef $lef

  # Collect the supply pin shapes
  set supply {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend supply [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Take the supply pins out from under the obstructions
  # Even without bloating, the writer merges the M9 straps into one obstruction over their bounding
  # box, which covers every supply pin. Each obstruction that contains a whole supply pin shape is
  # dropped. Only the supply straps use M8 and M9, so the strap ends beyond the pins stay obstructed
  # and the space between the straps is free.
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set dropped 0
  set in_obstructions 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    }
    if {$in_obstructions} {
      regexp {^\s*LAYER\s+(\S+)} $line -> layer
    }
    set covers 0
    if {$in_obstructions && [dict exists $supply $layer]
        && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> left bottom right top]} {
      lassign [lmap value [list $left $bottom $right $top] {ord::microns_to_dbu $value}] left bottom right top
      foreach pin [dict get $supply $layer] {
        lassign $pin pin_left pin_bottom pin_right pin_top
        if {$left <= $pin_left && $bottom <= $pin_bottom && $right >= $pin_right && $top >= $pin_top} {
          set covers 1
          break
        }
      }
    }
    if {$covers} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "views: dropped $dropped obstructions over the supply pins on [join [dict keys $supply] {, }]"
  puts "views: wrote $lef"

  if {$given_spef ne ""} {
    puts "views: no extraction, the corners read $given_spef"
    exit
  }

  # Extract the routed wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  puts "views: wrote $spef"
  exit
}

# Load the block at one corner alone
# With several corners loaded, write_timing_model gives every view the slow corner's clock-to-output
# arcs, which hides hold misses at the chip level.
source tests/corner_liberty.tcl
read_corner_liberty $step
read_db $odb
if {![file readable $spef]} {
  error "cannot read the parasitics $spef"
}
read_spef $spef
puts "views: parasitics from $spef"

read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]

# Write the timing model
set name tamworth_rms_[string tolower $step]
set liberty $folder/$name.lib
write_timing_model -library_name $name -cell_name tamworth_rms $liberty

# Turn the supply ports into supply pins
# The model writes them as signal inputs without arcs.
set file [open $liberty]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "$liberty has no nominal voltage"
}
set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [[$bterm getNet] getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set port [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0}]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pattern "\n    pin\\(\"$port\"\\) \\{\[^\}\]*\\}"
  set replacement "\n    pg_pin(\"$port\") {\n      voltage_name : $port;\n      pg_type : $pg_type;\n    }"
  if {[regsub $pattern $text $replacement text] != 1} {
    error "$liberty has no pin $port to turn into a supply pin"
  }
  append maps "  voltage_map ($port, $level);\n"
  puts "views: $port is a $pg_type pin at $level V"
}
if {[regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$maps" text] != 1} {
  error "$liberty has no place for the voltage map"
}

# End the area statement, which the writer leaves without a semicolon
regsub {(\n    area : [0-9.]+) *\n} $text "\\1;\n" text

set file [open $liberty w]
puts -nonewline $file $text
close $file
puts "views: wrote $liberty"

# Early model
# write_timing_model builds every clock-to-output arc from the latest path. The early model is the
# late one with each clock-to-output table timed again on the block's earliest path, at every load
# point of the table, so that the chip can read it with read_liberty -min.

# Find the clock-to-output arcs of the late model
set starts [lmap {match label} [regexp -all -indices -inline {\n *pin\("([^"]+)"\) \{} $text] {lindex $match 0}]
lappend starts [string length $text]
set outputs {}
set positions ""
for {set i 0} {$i < [llength $starts] - 1} {incr i} {
  set start [lindex $starts $i]
  set end [expr {[lindex $starts $i+1] - 1}]
  set body [string range $text $start $end]
  if {![regexp {pin\("([^"]+)"\) \{\s*direction : (\w+);} $body -> port direction]
      || $direction ne "output" || ![regexp {timing\(\)} $body]} {
    continue
  }
  if {[regexp -all {timing\(\)} $body] != 1
      || ![regexp {related_pin : "([^"]+)";\s*timing_type : rising_edge;} $body -> related]} {
    error "$liberty: $port has an output arc other than one rising_edge arc"
  }
  if {![regexp {capacitance : ([0-9.]+);} $body -> capacitance]} {
    error "$liberty: $port has no capacitance"
  }
  set index ""
  foreach table {cell_rise cell_fall rise_transition fall_transition} {
    if {![regexp [format {%s\(\w+\)[^(]*index_1\("([^"]+)"\)} $table] $body -> points]} {
      error "$liberty: $port has no $table table"
    }
    set points [lmap point [split $points ,] {string trim $point}]
    if {$index eq ""} {
      set index $points
    } elseif {$points ne $index} {
      error "$liberty: $port $table has its own load index"
    }
  }
  set clock ""
  foreach candidate [all_clocks] {
    if {$related in [lmap source [get_property $candidate sources] {get_full_name $source}]} {
      set clock [get_name $candidate]
    }
  }
  if {$clock eq ""} {
    error "$liberty: $port is related to $related, which is no clock port"
  }
  if {$positions eq ""} {
    set positions [llength $index]
  } elseif {[llength $index] != $positions} {
    error "$liberty: $port has [llength $index] load points, other outputs $positions"
  }
  lappend outputs [list $port $clock $capacitance $start $end $index]
}
if {[llength $outputs] == 0} {
  error "$liberty has no clock-to-output arc"
}
puts "views: [llength $outputs] clock-to-output arcs over $positions load points each"

# Time the earliest path to every output at each load point
# The table counts the pin's own capacitance in the load, so the port takes the point less that. A pin
# with more capacitance than a point is timed unloaded there, and the point is drawn out below. Each
# output keeps the load index of its driver's table, so the points are taken by position.
set time_scale [expr {[sta::unit_scale time] * 1e12}]
set figures {}
for {set position 0} {$position < $positions} {incr position} {
  foreach output $outputs {
    lassign $output port clock capacitance start end index
    set_load [expr {max([lindex $index $position] - $capacitance, 0.0)}] [get_ports $port]
  }

  # Read the parasitics again, because a load set after the first timing reaches the pin only in part
  read_spef $spef

  foreach output $outputs {
    lassign $output port clock
    foreach edge {rise fall} {
      set path [lindex [find_timing_paths -unconstrained -rise_from [get_clocks $clock] -path_delay min \
        -${edge}_to [get_ports $port]] 0]
      if {$path eq ""} {
        error "no path from $clock to $port ($edge) at load point $position"
      }
      dict lappend figures "$port cell_$edge" [expr {[$path data_arrival_time] * 1e12}]
      dict lappend figures "$port ${edge}_transition" \
        [expr {[get_property [get_ports $port] slew_min_$edge] * $time_scale}]
    }
  }
  puts "views: earliest outputs timed at load point $position"
}

# Fill the points below the pin capacitance on the line from the unloaded pin to the first point above it
proc early_values {index capacitance figures} {
  set anchor [lsearch -exact [lmap point $index {expr {$point > $capacitance}}] 1]
  if {$anchor < 0} {
    error "pin capacitance $capacitance fF is beyond the load index"
  }
  set unloaded [lindex $figures 0]
  set slope [expr {([lindex $figures $anchor] - $unloaded) / ([lindex $index $anchor] - $capacitance)}]
  set values {}
  foreach point $index figure $figures {
    if {$point <= $capacitance} {
      set figure [expr {$unloaded + ($point - $capacitance) * $slope}]
    }
    lappend values [format %.5f $figure]
  }
  return $values
}

# Write the earliest figures into a copy of the late model, last pin first
set early_text $text
set shortest ""
foreach output [lreverse $outputs] {
  lassign $output port clock capacitance start end index
  set body [string range $early_text $start $end]
  foreach table {cell_rise cell_fall rise_transition fall_transition} {
    set values [early_values $index $capacitance [dict get $figures "$port $table"]]
    if {[string match *_transition $table]} {
      set values [lmap value $values {format %.5f [expr {max($value, 0.0)}]}]
    }
    set pattern [format {(%s\(\w+\)[^(]*index_1\("[^"]+"\);\s*values\(")[^"]+} $table]
    if {![regexp $pattern $body whole head]} {
      error "$liberty: cannot read the $table values of $port"
    }
    if {[string match cell_* $table]} {
      set late_values [split [string range $whole [string length $head] end] ,]
      foreach late $late_values early $values {
        set gap [expr {$late - $early}]
        if {$shortest eq "" || $gap > [lindex $shortest 0]} {
          set shortest [list $gap $port $table]
        }
      }
    }
    regsub $pattern $body "\\1[join $values ,]" body
  }
  set early_text [string replace $early_text $start $end $body]
}
set early_name ${name}_early
if {[regsub "library \\($name\\)" $early_text "library ($early_name)" early_text] != 1} {
  error "$liberty has no library $name"
}
set early_liberty $folder/$early_name.lib
set file [open $early_liberty w]
puts -nonewline $file $early_text
close $file
lassign $shortest gap port table
puts [format "views: earliest arcs up to %.1f ps shorter than the latest (%s %s)" $gap $port $table]
puts "views: wrote $early_liberty"
