# Abstract written with every used layer obstructed

# Copy the views and write the abstract the way the flow's own script does
set copy [file dirname $table_file]/views_bloated_lef
file delete -force $copy
file mkdir $copy
foreach name {tamworth_rms_ss.lib tamworth_rms_tt.lib tamworth_rms_ff.lib} {
  file copy $views/$name $copy/$name
}
write_abstract_lef -bloat_occupied_layers $copy/tamworth_rms.lef

set views $copy
puts "pin_match: case abstract with -bloat_occupied_layers in $copy"
