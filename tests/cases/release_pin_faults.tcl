# Grade views with a moved pin, a moved supply strap, two pins swapped and a port turned round

# Copy the abstract and the Liberty models
set copy $out/case_release_pin_faults
file delete -force $copy
file mkdir $copy
file copy $lef_file $copy/tamworth_rms.lef
foreach file $liberty_files {
  file copy $file $copy/[file tail $file]
}
set lef_file $copy/tamworth_rms.lef
set liberty_files [lmap file $liberty_files {string cat $copy/ [file tail $file]}]

source tests/case_text.tcl

# Move the east halo valid output 0.144 um up
set text [read_text $lef_file]
set pattern {(PIN halo_e_out_valid\n(?:[^\n]*\n)*?\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;}
if {![regexp $pattern $text -> head left bottom right top]} {
  error "case: no shape of halo_e_out_valid in $lef_file"
}
set moved [format "%s%s %.3f %s %.3f ;" $head $left [expr {$bottom + 0.144}] $right [expr {$top + 0.144}]]
regsub $pattern $text [string map {\\ \\\\ & \\&} $moved] text

# Move the first VSS strap 0.144 um right, as a shifted supply strap
set pattern {(PIN VSS\n(?:[^\n]*\n)*?\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;}
if {![regexp $pattern $text -> head left bottom right top]} {
  error "case: no shape of VSS in $lef_file"
}
set moved [format "%s%.3f %s %.3f %s ;" $head [expr {$left + 0.144}] $bottom [expr {$right + 0.144}] $top]
regsub $pattern $text [string map {\\ \\\\ & \\&} $moved] text

# Swap the raw line start and raw valid inputs in the abstract's pin order
set first {  PIN raw_line_start\n.*?  END raw_line_start\n}
set second {  PIN raw_valid\n.*?  END raw_valid\n}
if {![regexp $first $text line_start] || ![regexp $second $text valid]} {
  error "case: no pin raw_line_start or raw_valid in $lef_file"
}
set text [string map [list $line_start $valid $valid $line_start] $text]
write_text $lef_file $text

# Turn the ring data input into an output in the SS model
set file [lindex $liberty_files 0]
set text [read_text $file]
if {[regsub {(pin\("ring_in_data"\) \{\s*direction : )input} $text {\1output} text] != 1} {
  error "case: no input ring_in_data in $file"
}
write_text $file $text
puts "pin_match_release: block: case views copied to $copy with four faults"
