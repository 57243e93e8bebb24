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
