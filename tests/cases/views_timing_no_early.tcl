# Liberty models without the TT early model

# Copy the models but one
set copy $out/case_no_early
file delete -force $copy
file mkdir $copy
foreach corner $corners {
  foreach name [list tamworth_rms_[string tolower $corner].lib tamworth_rms_[string tolower $corner]_early.lib] {
    if {$name eq "tamworth_rms_tt_early.lib"} {
      continue
    }
    if {![file readable $models/$name]} {
      error "case: cannot read $models/$name"
    }
    file copy $models/$name $copy/$name
  }
}

set models $copy
puts "views_timing: case models copied to $copy without tamworth_rms_tt_early.lib"
