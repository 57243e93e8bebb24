# Hand-off constraints with one halo budget changed

# Copy the hand-off constraints, and give the neighbor 780 ps of halo_e_out_pixel[3] in func in place of 620
# This leaves the block 190 ps of the cycle on that pin in place of 350 ps.
set copy $out/case_halo_budget
file delete -force $copy
file mkdir $copy
foreach mode $modes {
  foreach corner $corners {
    set name tamworth_rms_${mode}_[string tolower $corner].sdc
    if {![file readable $sdc_folder/$name]} {
      error "case: cannot read $sdc_folder/$name"
    }
    set file [open $sdc_folder/$name]
    set text [read $file]
    close $file
    if {$mode eq "func"} {
      set pattern {(set_output_delay )620\.0+( [^\n]*-max [^\n]*\[get_ports \{halo_e_out_pixel\[3\]\}\])}
      if {[regsub $pattern $text {\1780.000000\2} text] != 1} {
        error "case: $name has no setup budget of 620 ps on halo_e_out_pixel\[3\]"
      }
    }
    set file [open $copy/$name w]
    puts -nonewline $file $text
    close $file
  }
}

set sdc_folder $copy
puts "handoff_sdc: case constraints copied to $copy, halo_e_out_pixel\[3\] setup budget 780 ps in func"
