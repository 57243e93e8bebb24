# Abutment pin match

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/results/6_final.odb"}]
set views [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : ""}]
set table_file [expr {$views eq "" ? "build/checks/pin_match.txt" : "build/checks/pin_match_views.txt"}]
if {[info exists ::env(CHECK_PIN_TABLE)]} {
  set table_file $::env(CHECK_PIN_TABLE)
}
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "[file rootname $odb_file].v"}]
set corners {SS TT FF}
set models [concat $corners [lmap corner $corners {string cat $corner " early"}]]

read_db $odb_file
puts "pin_match: $odb_file"
if {[info exists ::env(CHECK_CASE)]} {
  puts "pin_match: case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]

# Stop with a failure that names the cause
proc give_up {message} {
  puts "pin_match: $message"
  puts "pin_match: FAIL"
  exit 1
}

# Convert database units to a micron string
proc um {value} {
  return [format "%.3f" [ord::dbu_to_microns $value]]
}

# Return the direction of a database or LEF pin, with supplies as power or ground
proc direction {term} {
  set use [$term getSigType]
  if {$use eq "POWER"} {
    return power
  }
  if {$use eq "GROUND"} {
    return ground
  }
  return [string tolower [$term getIoType]]
}

# Collect the pins of the database, or of the abstract in views mode
# Each pin keeps its direction and its shapes as {layer xMin yMin xMax yMax}.
set pins {}
if {$views eq ""} {
  set source "Database: $odb_file"
  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$bterm getName] [list [direction $bterm] $shapes]
  }
} else {
  set lef_file $views/tamworth_rms.lef
  if {![file readable $lef_file]} {
    give_up "cannot read the abstract $lef_file"
  }
  set source "Abstract: $lef_file"
  read_lef $lef_file
  set master ""
  foreach library [[ord::get_db] getLibs] {
    if {[$library findMaster tamworth_rms] ne "NULL"} {
      set master [$library findMaster tamworth_rms]
    }
  }
  if {$master eq ""} {
    give_up "$lef_file has no macro tamworth_rms"
  }
  set outline [list 0 0 [$master getWidth] [$master getHeight]]
  set die [$block getDieArea]
  set size_fault ""
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    set size_fault "abstract [um [$master getWidth]] x [um [$master getHeight]] um, die [um [$die dx]] x [um [$die dy]] um"
    puts "pin_match: MISMATCH size, $size_fault"
  }
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$mterm getName] [list [direction $mterm] $shapes]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  puts "pin_match: $lef_file, [dict size $pins] pins, [llength [$master getObstructions]] obstruction shapes"
}
lassign $outline left bottom right top
set half_height [expr {($top - $bottom) / 2}]

# Return edge, layer, offset and height of the one shape of a pin
proc pin_shape {name} {
  global pins left right bottom
  set shapes [lindex [dict get $pins $name] 1]
  if {[llength $shapes] != 1} {
    return [list none none 0 0 "[llength $shapes] shapes"]
  }
  lassign [lindex $shapes 0] layer x_min y_min x_max y_max
  if {$x_min == $left} {
    set edge west
  } elseif {$x_max == $right} {
    set edge east
  } else {
    set edge inside
  }
  return [list $edge $layer [expr {$y_min - $bottom}] [expr {$y_max - $y_min}] ""]
}

# Pair every west pin with its east partner
set prefixes {halo_w_in_ halo_e_out_ halo_w_out_ halo_e_in_ ring_in_ ring_out_}
set pairs {}
set orphans {}
foreach name [dict keys $pins] {
  foreach {west east} $prefixes {
    if {[string first $west $name] == 0} {
      set partner $east[string range $name [string length $west] end]
      if {![dict exists $pins $partner]} {
        lappend orphans "$name has no $partner"
      } else {
        lappend pairs [list $name $partner]
      }
    } elseif {[string first $east $name] == 0} {
      set partner $west[string range $name [string length $east] end]
      if {![dict exists $pins $partner]} {
        lappend orphans "$name has no $partner"
      }
    }
  }
}
set pairs [lsort -dictionary -index 0 $pairs]
puts "pin_match: [llength $pairs] pairs, outline [um [expr {$right - $left}]] x [um [expr {$top - $bottom}]] um,\
  south half below [um $half_height] um"

# Compare each pair
set rows {}
set mismatches 0
foreach pair $pairs {
  lassign $pair west_name east_name
  lassign [pin_shape $west_name] west_edge west_layer west_y west_height west_note
  lassign [pin_shape $east_name] east_edge east_layer east_y east_height east_note
  set faults {}
  if {$west_note ne ""} {
    lappend faults "west pin has $west_note"
  }
  if {$east_note ne ""} {
    lappend faults "east pin has $east_note"
  }
  if {$west_edge ne "west"} {
    lappend faults "west pin on the $west_edge edge"
  }
  if {$east_edge ne "east"} {
    lappend faults "east pin on the $east_edge edge"
  }
  if {$west_layer ne $east_layer} {
    lappend faults "layers $west_layer and $east_layer"
  }
  if {$west_y != $east_y} {
    lappend faults "y [um $west_y] and [um $east_y]"
  }
  if {$west_height != $east_height} {
    lappend faults "heights [um $west_height] and [um $east_height]"
  }
  if {$west_y + $west_height > $half_height || $east_y + $east_height > $half_height} {
    lappend faults "not in the south half"
  }
  set west_direction [lindex [dict get $pins $west_name] 0]
  if {$west_direction eq [lindex [dict get $pins $east_name] 0]} {
    lappend faults "both $west_direction"
  }
  set result [expr {[llength $faults] == 0 ? "match" : "MISMATCH [join $faults {, }]"}]
  if {[llength $faults] > 0} {
    incr mismatches
  }
  set row [format "%-20s %-20s %-5s %9s %9s %9s %9s  %s" $west_name $east_name $west_layer \
    [um $west_y] [um $east_y] [um $west_height] [um $east_height] $result]
  lappend rows $row
  puts "pin_match: $row"
}
foreach orphan $orphans {
  puts "pin_match: MISMATCH $orphan"
}
set failures [expr {$mismatches + [llength $orphans]}]
if {[llength $pairs] == 0} {
  incr failures
}
if {$views ne "" && $size_fault ne ""} {
  incr failures
}

if {$views ne ""} {
  # Find pin shapes that obstructions of their own layer cover whole
  # A router can't reach such a pin, for example after write_abstract_lef -bloat_occupied_layers.
  set buried {}
  dict for {name entry} $pins {
    foreach shape [lindex $entry 1] {
      lassign $shape layer x_min y_min x_max y_max
      if {![dict exists $obstructions $layer]} {
        continue
      }
      set boxes {}
      set xs [list $x_min $x_max]
      set ys [list $y_min $y_max]
      foreach box [dict get $obstructions $layer] {
        lassign $box box_left box_bottom box_right box_top
        if {$box_left < $x_max && $box_right > $x_min && $box_bottom < $y_max && $box_top > $y_min} {
          set box [list [expr {max($box_left, $x_min)}] [expr {max($box_bottom, $y_min)}] \
            [expr {min($box_right, $x_max)}] [expr {min($box_top, $y_max)}]]
          lappend boxes $box
          lappend xs [lindex $box 0] [lindex $box 2]
          lappend ys [lindex $box 1] [lindex $box 3]
        }
      }
      if {[llength $boxes] == 0} {
        continue
      }
      set xs [lsort -integer -unique $xs]
      set ys [lsort -integer -unique $ys]
      set open 0
      for {set i 1} {$i < [llength $xs] && !$open} {incr i} {
        set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys] && !$open} {incr j} {
          set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
          set open 1
          foreach box $boxes {
            lassign $box box_left box_bottom box_right box_top
            if {$x > $box_left && $x < $box_right && $y > $box_bottom && $y < $box_top} {
              set open 0
              break
            }
          }
        }
      }
      if {!$open} {
        lappend buried "$name on $layer"
      }
    }
  }
  set buried [lsort -unique $buried]
  puts "pin_match: [llength $buried] pins under an obstruction"
  foreach pin $buried {
    puts "pin_match: MISMATCH $pin is under an obstruction"
  }
  incr failures [llength $buried]

  # Collect the port directions of the abstract, the database and each Liberty model
  set directions {}
  dict for {name entry} $pins {
    dict set directions $name LEF [lindex $entry 0]
  }
  foreach bterm [$block getBTerms] {
    dict set directions [$bterm getName] Database [direction $bterm]
  }
  foreach model $models {
    set library tamworth_rms_[string map {" " _} [string tolower $model]]
    set liberty_file $views/$library.lib
    if {![file readable $liberty_file]} {
      give_up "cannot read the Liberty model $liberty_file"
    }
    if {[catch {read_liberty $liberty_file} message]} {
      give_up "$liberty_file: $message"
    }
    set cell [lindex [get_lib_cells -quiet $library/tamworth_rms] 0]
    if {$cell eq ""} {
      give_up "$liberty_file has no cell tamworth_rms in a library $library"
    }
    set count 0
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      set members [list $port]
      if {[$port is_bus]} {
        set members {}
        set bits [$port member_iterator]
        while {[$bits has_next]} {
          lappend members [$bits next]
        }
        $bits finish
      }
      foreach member $members {
        dict set directions [get_name $member] $model [get_property $member direction]
        incr count
      }
    }
    $ports finish
    puts "pin_match: $liberty_file, $count pins"
  }

  # Read the port declarations of the netlist
  if {![file readable $netlist]} {
    give_up "cannot read the netlist $netlist"
  }
  set file [open $netlist]
  set lines [split [read $file] \n]
  close $file
  set inside 0
  set count 0
  foreach line $lines {
    if {[regexp {^module\s+tamworth_rms\M} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^endmodule} $line]} {
      break
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $line -> kind msb lsb names]} {
      foreach name [split [string map {" " ""} $names] ,] {
        if {$msb eq ""} {
          dict set directions $name Netlist $kind
          incr count
          continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set directions "$name\[$bit\]" Netlist $kind
          incr count
        }
      }
    }
  }
  if {!$inside} {
    give_up "$netlist has no module tamworth_rms"
  }
  puts "pin_match: $netlist, $count ports"

  # Compare every port across the views
  # The netlist carries no supply connections, so its supply ports may be missing.
  set views_list [concat Database LEF $models Netlist]
  set port_rows {}
  set port_faults 0
  foreach name [lsort -dictionary [dict keys $directions]] {
    set found [dict get $directions $name]
    set reference [expr {[dict exists $found Database] ? [dict get $found Database] : "missing"}]
    set cells {}
    set faults_here {}
    foreach view $views_list {
      set value [expr {[dict exists $found $view] ? [dict get $found $view] : "missing"}]
      lappend cells $value
      if {$view eq "Netlist" && $reference in {power ground} && $value in {missing inout}} {
        continue
      }
      if {$value ne $reference} {
        lappend faults_here $view
      }
    }
    set result [expr {[llength $faults_here] == 0 ? "match" : "MISMATCH [join $faults_here {, }]"}]
    if {[llength $faults_here] > 0} {
      incr port_faults
      set listed [lmap view $views_list value $cells {string cat $view " " $value}]
      puts "pin_match: MISMATCH $name differs in [join $faults_here {, }] ([join $listed {, }])"
    }
    lappend port_rows [format "%-20s [string repeat {%-8s } [llength $views_list]] %s" $name {*}$cells $result]
  }
  incr failures $port_faults
  puts "pin_match: [dict size $directions] ports, $port_faults differ between the views"
}

# Write the result table for chip integration
set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
file mkdir [file dirname $table_file]
set table [open $table_file w]
puts $table "Tamworth-RMS abutment pin match"
puts $table ""
puts $table "Design: [$block getName]"
puts $table $source
puts $table "Outline: [um [expr {$right - $left}]] x [um [expr {$top - $bottom}]] um"
puts $table "Offsets are the lower edge of each pin shape above the outline's lower edge, in um."
puts $table ""
puts $table [format "%-20s %-20s %-5s %9s %9s %9s %9s  %s" "West pin" "East pin" Layer "West y" "East y" \
  "W height" "E height" Result]
foreach row $rows {
  puts $table $row
}
foreach orphan $orphans {
  puts $table "MISMATCH $orphan"
}
puts $table ""
puts $table "Result: [expr {$mismatches == 0 && [llength $orphans] == 0 && [llength $pairs] > 0 ? "PASS" : "FAIL"}],\
  [expr {[llength $pairs] - $mismatches}] of [llength $pairs] pairs match, [llength $orphans] pins without a partner"
if {$views ne ""} {
  puts $table ""
  puts $table "Size: [expr {$size_fault eq "" ? "match" : "MISMATCH $size_fault"}]"
  puts $table "Pins under an obstruction of their own layer: [llength $buried]"
  foreach pin $buried {
    puts $table "MISMATCH $pin"
  }
  puts $table ""
  puts $table "Port directions in the database, the abstract, the Liberty models and the netlist ($netlist)"
  puts $table ""
  puts $table [format "%-20s [string repeat {%-8s } [llength $views_list]] %s" Port {*}$views_list Result]
  foreach row $port_rows {
    puts $table $row
  }
  puts $table ""
  puts $table "Result: [expr {$port_faults == 0 ? "PASS" : "FAIL"}], [expr {[dict size $directions] - $port_faults}]\
    of [dict size $directions] ports agree"
  puts $table ""
  puts $table "Verdict: $verdict"
}
close $table
puts "pin_match: table written to $table_file"

set summary "[expr {[llength $pairs] - $mismatches}] of [llength $pairs] pairs match, [llength $orphans] pins without a partner"
if {$views ne ""} {
  append summary ", [llength $buried] pins under an obstruction, $port_faults of [dict size $directions] ports differ"
}
puts "pin_match: $verdict, $summary"
if {$verdict ne "PASS"} {
  exit 1
}
