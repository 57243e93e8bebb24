# Hand-off views

set step $::env(VIEWS_STEP)
set odb $::env(VIEWS_ODB)
set folder $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $folder
puts "views: $step from $odb"

# Name the parasitics, the sign-off's when given (one file, or a folder with one file a corner)
set spef $folder/tamworth_rms.spef
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  set spef $::env(VIEWS_SPEF)
  if {[file isdirectory $spef]} {
    set spef $spef/$step.spef
  }
}

if {$step eq "abstract"} {
  read_db $odb

  # Write the abstract with the shapes as drawn
  # The flow's -bloat_occupied_layers would lay one obstruction over the whole die on every layer in
  # use, M9 included, and bury the supply pins under it.
  write_abstract_lef $folder/tamworth_rms.lef
  puts "views: wrote $folder/tamworth_rms.lef"

  if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
    puts "views: no extraction, the corners read $::env(VIEWS_SPEF)"
    exit
  }

  # Extract the routed wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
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
  set pattern "\n    pin\\(\"$port\"\\) \\{\n\[^\}\]*\\}"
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
set file [open $liberty w]
puts -nonewline $file $text
close $file
puts "views: wrote $liberty"
