# Abutment pin match

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/results/6_final.odb"}]
set table_file [expr {[info exists ::env(CHECK_PIN_TABLE)] ? $::env(CHECK_PIN_TABLE) : "build/checks/pin_match.txt"}]

read_db $odb_file
puts "pin_match: $odb_file"
if {[info exists ::env(CHECK_CASE)]} {
  puts "pin_match: case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set half_height [expr {[$die dy] / 2}]

# Convert database units to a micron string
proc um {value} {
  return [format "%.3f" [ord::dbu_to_microns $value]]
}

# Return edge, layer, offset and height of the one shape of a pin
proc pin_shape {bterm} {
  global die
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    return [list none none 0 0 "[llength $boxes] shapes"]
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  return [list $edge [[$box getTechLayer] getName] [expr {[$box yMin] - [$die yMin]}] [$box getDY] ""]
}

# Pair every west pin with its east partner
set prefixes {halo_w_in_ halo_e_out_ halo_w_out_ halo_e_in_ ring_in_ ring_out_}
set pairs {}
set orphans {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach {west east} $prefixes {
    if {[string first $west $name] == 0} {
      set partner $east[string range $name [string length $west] end]
      if {[$block findBTerm $partner] eq "NULL"} {
        lappend orphans "$name has no $partner"
      } else {
        lappend pairs [list $name $partner]
      }
    } elseif {[string first $east $name] == 0} {
      set partner $west[string range $name [string length $east] end]
      if {[$block findBTerm $partner] eq "NULL"} {
        lappend orphans "$name has no $partner"
      }
    }
  }
}
set pairs [lsort -dictionary -index 0 $pairs]
puts "pin_match: [llength $pairs] pairs, die [um [$die dx]] x [um [$die dy]] um, south half below [um $half_height] um"

# Compare each pair
set rows {}
set mismatches 0
foreach pair $pairs {
  lassign $pair west_name east_name
  set west_bterm [$block findBTerm $west_name]
  set east_bterm [$block findBTerm $east_name]
  lassign [pin_shape $west_bterm] west_edge west_layer west_y west_height west_note
  lassign [pin_shape $east_bterm] east_edge east_layer east_y east_height east_note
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
  if {[$west_bterm getIoType] eq [$east_bterm getIoType]} {
    lappend faults "both [$west_bterm getIoType]"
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

# Write the result table for chip integration
set verdict [expr {$mismatches == 0 && [llength $orphans] == 0 && [llength $pairs] > 0 ? "PASS" : "FAIL"}]
file mkdir [file dirname $table_file]
set table [open $table_file w]
puts $table "Tamworth-RMS abutment pin match"
puts $table ""
puts $table "Design: [$block getName]"
puts $table "Database: $odb_file"
puts $table "Die: [um [$die dx]] x [um [$die dy]] um"
puts $table "Offsets are the lower edge of each pin shape above the die's lower edge, in um."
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
puts $table "Result: $verdict, [expr {[llength $pairs] - $mismatches}] of [llength $pairs] pairs match,\
  [llength $orphans] pins without a partner"
close $table
puts "pin_match: table written to $table_file"

if {$verdict ne "PASS"} {
  puts "pin_match: FAIL, $mismatches of [llength $pairs] pairs mismatch, [llength $orphans] pins without a partner"
  exit 1
}
puts "pin_match: PASS, [llength $pairs] pairs match"
