# Halo port budgets

cd [file dirname [file dirname [file normalize [info script]]]]
source tests/corner_liberty.tcl

set odb [expr {[info exists ::env(HALO_ODB)] ? $::env(HALO_ODB) : "build/flow/results/6_final.odb"}]
set spef [expr {[info exists ::env(HALO_SPEF)] ? $::env(HALO_SPEF) : "[file rootname $odb].spef"}]
set corner [expr {[info exists ::env(HALO_CORNER)] ? $::env(HALO_CORNER) : "SS"}]

# Stop with a failure that names the cause
proc give_up {message} {
  puts "halo_budget: $message"
  puts "halo_budget: FAIL"
  exit 1
}

# Convert seconds to picoseconds
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Take the limit from the grade's halo share
foreach name {PIXEL_PERIOD HALO_SHARE} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    give_up "$name gives no figure in ps (tests/own_checks.sh sets it from the grade)"
  }
}
set limit_ps [expr {double($::env(HALO_SHARE))}]

# Load the block at one corner
if {![file readable $odb]} {
  give_up "cannot read the database $odb"
}
if {[catch {read_corner_liberty $corner} message]} {
  give_up $message
}
read_db $odb
puts "halo_budget: database $odb at $corner, halo share $::env(HALO_SHARE) ps of a $::env(PIXEL_PERIOD) ps period"

# Count the loads on the clock port to tell a built tree from a placed netlist
set clock_loads [llength [[[ord::get_db_block] findNet clk] getITerms]]
set tree_built [expr {$clock_loads <= 64}]
if {$tree_built} {
  set ::clock_tree_built 1
  puts "halo_budget: clock tree found, clk drives $clock_loads pins, clocks are propagated"
} else {
  puts "halo_budget: note: no clock tree, clk drives $clock_loads pins, so clocks stay ideal and the output figures leave out the insertion delay"
}

# Read parasitics before the constraints, so that the port references follow the extracted tree
if {$spef eq "estimate"} {
  source [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "halo_budget: note: wires estimated from placement, not extracted"
} elseif {[file readable $spef]} {
  read_spef $spef
  puts "halo_budget: parasitics from $spef"
} else {
  give_up "cannot read the parasitics $spef (HALO_SPEF=estimate takes placement estimates)"
}

if {[catch {read_sdc constraints/func.sdc} message]} {
  give_up "constraints/func.sdc: $message"
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Find the register that the halo delays count from
if {[catch {at_mean_arrival clk} words]} {
  give_up "cannot find the reference register: $words"
}
set reference_at [lsearch -exact $words -reference_pin]
if {$reference_at >= 0} {
  set reference_pin [lindex $words $reference_at+1]
  set reference_name [get_full_name $reference_pin]
} elseif {$tree_built} {
  give_up "at_mean_arrival gave no reference register on a built tree: $words"
}

if {[info exists ::env(HALO_CASE)]} {
  puts "halo_budget: case $::env(HALO_CASE)"
  source $::env(HALO_CASE)
}

# Count from the late clock arrival at that register. The constraints pick it as the one nearest the mean,
# but the timer applies its late arrival to every -max input and output delay, and the mean, midway between
# the early and late arrivals, lies about 21 ps earlier at SS.
set reference 0.0
if {$reference_at >= 0} {
  set latest [sta::vertex_worst_arrival_path_rf [lindex [$reference_pin vertices] 0] rise max]
  if {$latest eq "NULL"} {
    give_up "no clock arrives at $reference_name"
  }
  set reference [$latest arrival]
  puts "halo_budget: reference $reference_name, late clock arrival [ps $reference] ps"
} else {
  puts "halo_budget: note: no reference register before the tree, halo delays count from the clock edge"
}

set failures 0
set worst_output {0 none}
set worst_input {0 none}

# Time clock port to each halo output pin
set output_ports [get_ports {halo_w_out_* halo_e_out_*}]
if {[llength $output_ports] != 22} {
  give_up "expected 22 halo output pins, found [llength $output_ports]"
}
puts "halo_budget: reference to halo output pin, limit $limit_ps ps (from the clock port in brackets)"
foreach port [lsort -dictionary [lmap pin $output_ports {get_full_name $pin}]] {
  set ends [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts "  $port  no timed path"
    incr failures
    continue
  }
  set end [lindex $ends 0]

  # Refuse a port that the timer counts from another reference
  set required_clock [$end target_clk_delay]
  if {abs($required_clock - $reference) > 0.1e-12} {
    puts "  $port  timed from a clock arrival of [ps $required_clock] ps, not the reference's [ps $reference] ps"
    incr failures
    continue
  }

  set from_port [ps [$end data_arrival_time]]
  set figure [ps [expr {[$end data_arrival_time] - $reference}]]
  set start [[$end path] start_path]
  set verdict [expr {$figure > $limit_ps ? "over" : "ok"}]
  if {$figure > $limit_ps} {
    incr failures
  }
  puts [format "  %-22s %7.1f ps  %-4s (%.1f ps) slack %.1f ps, register output at %.1f ps (%s)" $port $figure $verdict \
    $from_port [ps [$end slack]] [ps [$start arrival]] [get_full_name [$start pin]]]
  if {$figure > [lindex $worst_output 0]} {
    set worst_output [list $figure $port]
  }
}

# Time each halo input pin to its registers, setup included
set input_ports [get_ports {halo_w_in_* halo_e_in_*}]
if {[llength $input_ports] != 22} {
  give_up "expected 22 halo input pins, found [llength $input_ports]"
}
puts "halo_budget: halo input pin to register, path plus setup less the clock arrival beyond the reference, limit $limit_ps ps"
foreach port [lsort -dictionary [lmap pin $input_ports {get_full_name $pin}]] {
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts "  $port  no timed path"
    incr failures
    continue
  }
  set figure -1
  foreach end $ends {
    set endpoint [get_full_name [$end pin]]
    if {![$end is_check]} {
      puts "  $port  reaches $endpoint, which is no register"
      incr failures
      continue
    }
    # Count from the outside driver's edge, so that the pin's own transition is included
    set path_delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
    set late_clock [expr {[$end target_clk_delay] - $reference}]
    set this [ps [expr {$path_delay + [$end margin] - $late_clock}]]
    if {$this > $figure} {
      set figure $this
      set setup [ps [$end margin]]
      set clock_offset [ps $late_clock]
      set slack [ps [$end slack]]
      set register $endpoint
    }
  }
  if {$figure < 0} {
    continue
  }
  set verdict [expr {$figure > $limit_ps ? "over" : "ok"}]
  if {$figure > $limit_ps} {
    incr failures
  }
  puts [format "  %-22s %7.1f ps  %-4s slack %.1f ps, setup %.1f ps, clock %+.1f ps from the reference, at %s, %d registers" \
    $port $figure $verdict $slack $setup $clock_offset $register [llength $ends]]
  if {$figure > [lindex $worst_input 0]} {
    set worst_input [list $figure $port]
  }
}

puts [format "halo_budget: worst output %.1f ps at %s, worst input %.1f ps at %s, limit %.0f ps at %s" \
  {*}$worst_output {*}$worst_input $limit_ps $corner]
if {$failures > 0} {
  puts "halo_budget: $failures pins over the limit, untimed or counted from another reference"
  puts "halo_budget: FAIL"
  exit 1
}
puts "halo_budget: PASS"
exit 0
