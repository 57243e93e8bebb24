# SRAM paths with a slow SRAM

set launch_folder [pwd]
cd [file dirname [file dirname [file normalize [info script]]]]
source tests/corner_liberty.tcl
set report_name sram_slow_study
source flow/report_settings.tcl

set odb [setting SRAM_ODB build/flow/results/6_final.odb]
set spef [setting SRAM_SPEF build/signoff/tamworth_rms/parasitics/SS.spef]
set derate [expr {[info exists ::env(SRAM_DERATE)] ? $::env(SRAM_DERATE) : 1.4}]

# Load the block at SS with its extracted wires
foreach file [list $odb $spef] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
if {[catch {read_corner_liberty SS} message]} {
  give_up $message
}
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts "sram_slow_study: $odb at SS, parasitics from $spef"

# Report the worst setup slack of the paths from and to the SRAMs
set srams [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"]
if {[llength $srams] == 0} {
  give_up "no SRAM in the block"
}
proc report_srams {label} {
  foreach {side option} {from -from to -to} {
    set ends [find_timing_paths $option $::srams -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 100 -sort_by_slack]
    set worst [find_timing_paths $option $::srams -path_delay max -sort_by_slack]
    if {[llength $worst] == 0} {
      give_up "no path $side the SRAMs"
    }
    set path [lindex $worst 0]
    puts [format "sram_slow_study: %s, paths %s the SRAMs: worst %.1f ps at %s, %d endpoints under 100 ps" \
      $label $side [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]] [llength $ends]]
  }
}
report_srams "constraints' derates"

# Slow the SRAMs' arcs and checks by the kit's SS to TT ratio
set_timing_derate -late -cell_delay $derate [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_check $derate [get_lib_cells */fakeram7_256x256]
report_srams "SRAM arcs and checks derated by $derate"
exit 0
