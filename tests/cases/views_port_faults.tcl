# Hand-off views with a moved pin and disagreeing ports

# Copy the abstract, the Liberty models and the netlist
set copy [file dirname $table_file]/views_port_faults
file delete -force $copy
file mkdir $copy
foreach name {tamworth_rms.lef tamworth_rms_ss.lib tamworth_rms_tt.lib tamworth_rms_ff.lib tamworth_rms_ss_early.lib
               tamworth_rms_tt_early.lib tamworth_rms_ff_early.lib} {
  file copy $views/$name $copy/$name
}
file copy $netlist $copy/tamworth_rms.v

source tests/case_text.tcl

# Replace one pattern in a copied file, once
proc edit {file pattern replacement} {
  set text [read_text $file]
  if {[regsub $pattern $text $replacement text] != 1} {
    error "case: no match for $pattern in $file"
  }
  write_text $file $text
}

# Move the west halo pixel 3 input one track up in the abstract
set box [lindex [[lindex [[[ord::get_db_block] findBTerm {halo_w_in_pixel[3]}] getBPins] 0] getBoxes] 0]
set pitch [ord::dbu_to_microns [[$box getTechLayer] getPitch]]
set text [read_text $copy/tamworth_rms.lef]
set start [string first "PIN halo_w_in_pixel\[3\]\n" $text]
if {$start < 0} {
  error "case: no pin halo_w_in_pixel\[3\] in $copy/tamworth_rms.lef"
}
regexp -start $start -indices {\mRECT\M} $text rect
set rect [lindex $rect 0]
set end [string first ";" $text $rect]
lassign [string range $text [expr {$rect + 4}] [expr {$end - 1}]] left bottom right top
set moved [format "RECT  %s %.3f %s %.3f ;" $left [expr {$bottom + $pitch}] $right [expr {$top + $pitch}]]
write_text $copy/tamworth_rms.lef [string replace $text $rect $end $moved]

# Turn the ring data input into an output in the FF model
edit $copy/tamworth_rms_ff.lib {(pin\("ring_in_data"\) \{\s*direction : )input} {\1output}

# Drop the scan enable pin from the TT model
edit $copy/tamworth_rms_tt.lib {\n    pin\("scan_en"\) \{[^\}]*\}} {}

# Turn the Bayer valid output into an input in the SS early model
edit $copy/tamworth_rms_ss_early.lib {(pin\("bayer_valid"\) \{\s*direction : )output} {\1input}

# Declare the test mode port bidirectional in the netlist
edit $copy/tamworth_rms.v {\n input test_mode;} "\n inout test_mode;"

set views $copy
set netlist $copy/tamworth_rms.v
puts "pin_match: case views copied to $copy with five faults"
