# Setup timing at the slow corner

set mode $::env(TIMING_MODE)
set database [expr {[info exists ::env(TIMING_ODB)] ? $::env(TIMING_ODB) : "3_place.odb"}]
set report_file $::env(REPORTS_DIR)/timing_${mode}.txt

# Load the slow corner and the mode's own constraints, which are read from the project root
# Shift holds every clock gate's SE at 1, so the gates get an unconditioned clock arc there
# (tests/corner_liberty.tcl), or the registers behind them would go untimed.
cd [file dirname [file dirname $::env(FLOW_SDC)]]
source tests/corner_liberty.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  if {$mode eq "shift" && [string match *_SEQ_* [file tail $lib]]} {
    set lib [write_ungated_copy $lib $::env(RESULTS_DIR)/liberty_shift]
  }
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$database
read_sdc constraints/$mode.sdc
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  # A routed database with the sign-off's extracted wires at SS and the built clock tree
  if {![file readable $::env(TIMING_SPEF)]} {
    error "timing: cannot read the parasitics $::env(TIMING_SPEF)"
  }
  read_spef $::env(TIMING_SPEF)
  set_propagated_clock [all_clocks]
  set parasitics "extracted wires from $::env(TIMING_SPEF), propagated clocks"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clocks"
}

# Summarize the worst paths with the places of their ends
set block [ord::get_db_block]
set report [open $report_file w]
puts $report "mode $mode, slow corner, $database, $parasitics"
set routed [expr {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""}]
# On a routed database the paths to output ports are left out of the lists, for the reason given below
proc listed_paths {count} {
  global routed
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count [expr {$routed ? 400 : $count}] \
    -endpoint_path_count 1 -sort_by_slack] {
    if {$routed && [[$path_end pin] is_top_level_port]} {
      continue
    }
    lappend paths $path_end
    if {[llength $paths] == $count} {
      break
    }
  }
  return $paths
}
if {$routed} {
  set worst_internal [lindex [listed_paths 1] 0]
  puts $report [format "wns %.1f ps, paths into output ports left out" [expr {[$worst_internal slack] * 1e12}]]
} else {
  puts $report [format "wns %.1f ps" [sta::worst_slack -max]]
  puts $report [format "tns %.1f ps" [sta::total_negative_slack -max]]
}
puts $report ""

# Worst slack of each port group, on the placement estimate only
# The port budgets refer to the registers' mean clock arrival, which the sign-off adds to them on a
# built tree; read here against a propagated clock they would be off by the insertion delay.
set port_groups {
  "raw inputs" raw_* "" "Bayer outputs" "" bayer_* "halo inputs" halo_*_in_* "" "halo outputs" "" halo_*_out_*
  "ring inputs" ring_in_* "" "ring outputs" "" ring_out_* "scan inputs" scan_in* "" "scan outputs" "" scan_out*
}
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  puts $report "port groups not reported: their budgets refer to the mean clock arrival, see the sign-off's slack"
  set port_groups {}
}
foreach {group from to} $port_groups {
  set options {}
  if {$from ne ""} {
    lappend options -from [get_ports $from]
  }
  if {$to ne ""} {
    lappend options -to [get_ports $to]
  }
  set worst [lindex [find_timing_paths -path_delay max {*}$options -group_path_count 1 -sort_by_slack] 0]
  if {$worst ne ""} {
    puts $report [format "%-14s worst slack %8.1f ps at %s" $group [expr {[$worst slack] * 1e12}] \
      [get_full_name [$worst pin]]]
  }
}
puts $report ""

# Worst slack of each class of internal path
set srams [get_cells -filter "ref_name == fakeram7_256x256" *]
if {[llength $srams] == 0} {
  error "timing: no SRAM instance in $database"
}
foreach {group from to} [list \
  "SRAM reads" $srams "" \
  "SRAM inputs" "" $srams \
  "window to reconstruction" [get_cells u_window.*] [get_cells g_hyp*.u_recon_*] \
  "reconstruction" [get_cells g_hyp*.u_recon_*] [get_cells g_hyp*.u_recon_*] \
  "reconstruction to homogeneity" [get_cells g_hyp*.u_recon_*] [get_cells g_hyp*.u_homog.*] \
  "homogeneity compare" [get_cells {g_hyp*.u_homog.neighbor* g_hyp*.u_homog.center*}] \
    [get_cells g_hyp*.u_homog.difference*] \
  "homogeneity threshold" "" [get_cells g_hyp*.u_homog.similar*] \
  "into select" "" [get_cells u_select.*] \
] {
  set options {}
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  set worst [lindex [find_timing_paths -path_delay max {*}$options -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    error "timing: no path in the class $group"
  }
  puts $report [format "%-30s worst slack %8.1f ps, arrival %6.1f ps, from %s to %s" $group \
    [expr {[$worst slack] * 1e12}] [expr {[$worst data_arrival_time] * 1e12}] \
    [get_full_name [[[$worst path] start_path] pin]] [get_full_name [$worst pin]]]
}
puts $report ""
puts $report [format "%-8s %-60s %-60s %s" slack startpoint endpoint "start (um) / end (um)"]
foreach path_end [listed_paths 10] {
  set ends {}
  set names {}
  foreach pin [list [[[$path_end path] start_path] pin] [$path_end pin]] {
    set name [get_full_name $pin]
    lappend names $name
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend ends [format "%.1f,%.1f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    } else {
      lappend ends port
    }
  }
  puts $report [format "%-8.1f %-60s %-60s %s" [expr {[$path_end slack] * 1e12}] {*}$names [join $ends " / "]]
}
puts $report ""
close $report

# Append the worst paths in full
if {$routed} {
  # Take the ends' names first, since each report frees the path objects
  set ends [lmap path_end [listed_paths 3] {
    list [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]
  }]
  foreach pair $ends {
    set objects [lmap name $pair {expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}}]
    report_checks -from [lindex $objects 0] -to [lindex $objects 1] -path_delay max \
      -fields {fanout cap slew} -digits 1 >> $report_file
  }
  puts "timing: $mode [format {wns %.1f ps without the output ports} [expr {[[lindex [listed_paths 1] 0] slack] * 1e12}]]"
} else {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 >> $report_file
  puts "timing: $mode [format {wns %.1f ps, tns %.1f ps} [sta::worst_slack -max] [sta::total_negative_slack -max]]"
}
puts "timing: $report_file"
