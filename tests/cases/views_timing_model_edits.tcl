# Liberty models with edited arcs

# Copy the late and early models
set copy $out/case_models
file delete -force $copy
file mkdir $copy
foreach corner $corners {
  foreach name [list tamworth_rms_[string tolower $corner].lib tamworth_rms_[string tolower $corner]_early.lib] {
    if {![file readable $models/$name]} {
      error "case: cannot read $models/$name"
    }
    file copy $models/$name $copy/$name
  }
}

source tests/case_text.tcl

# Return the start and end of a pin group in a model
proc pin_span {text file port} {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    error "case: no pin $port in $file"
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  return [list $start [expr {$end < 0 ? [string length $text] : $end}]]
}

# Add 25 ps to the setup rise constraint of raw_pixel[3] in the TT model
set file $copy/tamworth_rms_tt.lib
set text [read_text $file]
lassign [pin_span $text $file {raw_pixel[3]}] start end
set body [string range $text $start [expr {$end - 1}]]
if {![regexp -indices {setup_rising;\s*rise_constraint\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $body -> value]} {
  error "case: no setup rise constraint on raw_pixel\[3\] in $file"
}
set old [string range $body {*}$value]
set body [string replace $body {*}$value [format %.5f [expr {$old + 25.0}]]]
write_text $file [string replace $text $start [expr {$end - 1}] $body]

# Scale the rise table of halo_e_out_valid in the SS model by 1.05
set file $copy/tamworth_rms_ss.lib
set text [read_text $file]
lassign [pin_span $text $file halo_e_out_valid] start end
set body [string range $text $start [expr {$end - 1}]]
if {![regexp -indices {cell_rise\(template_1\)\s*\{\s*index_1\("[^"]*"\);\s*values\("([^"]+)"\)} $body -> values]} {
  error "case: no rise table on halo_e_out_valid in $file"
}
set scaled [lmap value [split [string range $body {*}$values] ,] {format %.5f [expr {[string trim $value] * 1.05}]}]
set body [string replace $body {*}$values [join $scaled ,]]
write_text $file [string replace $text $start [expr {$end - 1}] $body]

# Drop the hold arc of halo_w_in_valid from the FF model
set file $copy/tamworth_rms_ff.lib
set text [read_text $file]
lassign [pin_span $text $file halo_w_in_valid] start end
set body [string range $text $start [expr {$end - 1}]]
if {[regsub {\n\s*timing\(\) \{\s*related_pin : "clk";\s*timing_type : hold_rising;[^\}]*\}[^\}]*\}[^\}]*\}} \
      $body {} body] != 1} {
  error "case: no hold arc on halo_w_in_valid in $file"
}
write_text $file [string replace $text $start [expr {$end - 1}] $body]

# Take 15 ps from the fall table of bayer_valid in the TT early model
set file $copy/tamworth_rms_tt_early.lib
set text [read_text $file]
lassign [pin_span $text $file bayer_valid] start end
set body [string range $text $start [expr {$end - 1}]]
if {![regexp -indices {cell_fall\(template_1\)\s*\{\s*index_1\("[^"]*"\);\s*values\("([^"]+)"\)} $body -> values]} {
  error "case: no fall table on bayer_valid in $file"
}
set shifted [lmap value [split [string range $body {*}$values] ,] {format %.5f [expr {[string trim $value] - 15.0}]}]
set body [string replace $body {*}$values [join $shifted ,]]
write_text $file [string replace $text $start [expr {$end - 1}] $body]

set models $copy
puts "views_timing: case models copied to $copy with four edits"
