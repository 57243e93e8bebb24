# ECO round on the routed database

# The fill stage sources this on the detailed-routed database, before it places the fillers. With
# ECO_EDITS the round applies those edits, otherwise it repairs what the extracted wires show.
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] vt_order.tcl]
source [file join [file dirname [info script]] eco_edits.tcl]
source [file join [file dirname [info script]] clock_branch.tcl]
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_eco.spef

# Read the global router's guides back
# A fresh session's global router holds no routes, although the database has guides, so without
# them its incremental route gave the detailed router guides that missed the existing wires, and it
# reported half a million violations at 30% of its first pass.
read_guides $::env(RESULTS_DIR)/route.guide

# Extract the routed wires and annotate every corner with them
# The extraction runs in a session of its own on a saved copy, because extract_parasitics reorders the
# wires of the database that it reads, and a database written after it lost the router's patches: the
# routing check then found 25,181 M2 minimum-area misses on a block that had routed clean.

# Read the coupling bound
# With ECO_COUPLING_BOUND every coupling capacitor is kept, and each corner reads the early paths with
# the coupling removed and the late ones from a copy with the coupling doubled, as a neighbor switching
# the same way or the other way would act. The copy doubles the clock nets only (clock) or every net
# (every). OpenSTA's read_spef takes every -coupling_reduction_factor but 0 as 1, so the doubling is
# written into the copy.
#
# With corners, this session reads the extraction once, as the sign-off does, and repairs to it; hold
# under the bound (every net doubled) is repaired first in a session for each corner
# (flow/eco_corner.tcl), FF then SS, with every port's outside at this session's nominal mean clock
# arrival of that corner, and their edits are applied here. In a session that holds both corners the
# port delays refer to a register whose arrival the bound moves on the data side, which made the
# inputs' hold about 25 ps too hard at FF.
set ::eco_bound [expr {[info exists ::env(ECO_COUPLING_BOUND)] ? $::env(ECO_COUPLING_BOUND) : ""}]
if {$::eco_bound ni {"" clock every corners}} {
  error "eco: ECO_COUPLING_BOUND is clock, every, corners or empty, not $::eco_bound"
}
if {$::eco_bound ne ""} {
  source [file join [file dirname [info script]] coupled_parasitics.tcl]
}
proc eco_extract {spef} {
  set odb [file rootname $spef].odb
  set script [file rootname $spef]_extract.tcl
  write_db $odb
  set file [open $script w]
  puts $file "read_db $odb"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)[expr {$::eco_bound ne "" ? " -coupling_threshold 0" : ""}]"
  puts $file "write_spef $spef"
  close $file
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec $openroad -exit -no_init -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  if {$::eco_bound eq ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    return
  }

  # Read the extraction once and write the late copy for the sessions of each corner
  if {$::eco_bound eq "corners"} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    set_propagated_clock [all_clocks]
    set late [file rootname $spef]_late.spef
    lassign [scale_coupling $spef $late * 2.0] scaled count ground coupling
    puts [format "eco: late parasitics with %d coupling capacitors of %.1f fF doubled on %d nets" $count $coupling $scaled]
    return
  }

  # Write the late copy and read both sides
  set nets *
  if {$::eco_bound eq "clock"} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "CLOCK"} {
        lappend nets [$net getName]
      }
    }
  }
  set late [file rootname $spef]_late.spef
  lassign [scale_coupling $spef $late $nets 2.0] scaled count ground coupling
  puts [format "eco: late parasitics with %d coupling capacitors of %.1f fF doubled on %d nets" $count $coupling $scaled]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner -min -coupling_reduction_factor 0 $spef
    read_spef -corner $corner -max $late
  }
}

# Read the sign-off parasitics of each corner, or extract the routed wires
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
  puts "eco: parasitics from $::env(ECO_SPEF_DIR)"
} else {
  eco_extract $spef
  puts "eco: parasitics extracted from the routed wires"
}
set_propagated_clock [all_clocks]
puts [format "eco: before the round, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Run the hold repair of each corner under the bound, FF then SS, and apply their edits
# Each session reads the round's database and its extraction, then applies the edits of the sessions
# before it, so that the nets that they leave alone keep their extracted wires. The hold buffers are
# named as the flow names them, so the block counts them against ECO_HOLD_BUFFER_LIMIT.
proc eco_corner_session {name corner input output edits {report_only 0}} {
  set slow [lindex $::env(CORNERS) 0]
  set fast [lindex $::env(CORNERS) end]
  set flow_corner [dict get [dict create SS $slow FF $fast] $corner]
  # The routed constraints name a reference register; the sign-off's helper gives the mean itself
  if {[info commands ::mean_clock_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set means {}
  foreach clock {clk ring_clk} {
    lappend means $clock [format %.3f [mean_clock_arrival $clock $flow_corner]]
  }
  puts "eco: $name at $corner, ports at the nominal mean arrivals $means"
  set ::env(ECO_CORNER) $corner
  set ::env(ECO_IN) $input
  set ::env(ECO_MEANS) $means
  set ::env(ECO_SPEF) $::eco_spef
  set ::env(ECO_SPEF_LATE) [file rootname $::eco_spef]_late.spef
  set ::env(ECO_OUT) $output
  set ::env(ECO_OUT_EDITS) $edits
  set ::env(ECO_REPORT_ONLY) $report_only
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec $openroad -exit -no_init -threads $::env(NUM_CORES) [file join [file dirname $::eco_script] eco_corner.tcl] \
    >@ stdout 2>@ stderr
}
proc eco_corner_repair {round} {
  set folder $::env(RESULTS_DIR)/eco_corners
  file mkdir $folder
  set input $folder/round_${round}_in.odb
  write_db $input
  set ::env(ECO_EDITS_BEFORE) {}
  foreach corner {FF SS} {
    eco_corner_session "round $round hold repair" $corner $input $folder/round_${round}_$corner.odb \
      $folder/round_${round}_$corner.tcl
    lappend ::env(ECO_EDITS_BEFORE) $folder/round_${round}_$corner.tcl
  }
  set ::env(ECO_EDITS_BEFORE) {}
  foreach corner {FF SS} {
    source $folder/round_${round}_$corner.tcl
    puts "eco: round $round, applied the edits of $corner"
  }

  # Connect the new cells' supply pins before the route
  # The edits leave them open, and the router read the open supply pins of 422 new hold buffers as
  # 1,423 violations (687 of them shorts) that no iteration removed.
  global_connect
}

# Route in a probe session and return the pins that its router finds without access (DRT-1231)
# The probe session reads a copy of the database and the global router's guides, so this session's
# router state stays as it is. A probe that stops for any other cause stops the round, and so does
# one that names pins and finishes.
proc eco_route_probe {round probe arguments} {
  set base $::env(RESULTS_DIR)/eco_probe_${round}_$probe
  write_db $base.odb
  write_guides $base.guide
  set file [open $base.tcl w]
  puts $file "read_db $base.odb"
  puts $file "read_guides $base.guide"
  puts $file [concat detailed_route $arguments]
  close $file
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set failed [catch {exec $openroad -exit -no_init -threads $::env(NUM_CORES) $base.tcl >& $base.log} message]
  set handle [open $base.log]
  set log [read $handle]
  close $handle
  set pins {}
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    lappend pins $pin
  }
  if {$failed && [llength $pins] == 0} {
    error "eco: the probe session $base.tcl stopped without naming a pin: $message, see $base.log"
  }
  if {!$failed && [llength $pins] > 0} {
    error "eco: the probe session $base.tcl named pins without access but did not stop, see $base.log"
  }
  if {!$failed} {
    set violations [regexp -all -inline {Number of violations = (\d+)} $log]
    puts "eco: probe $probe of round $round finished with [lindex $violations end] violations"
  } else {
    puts "eco: probe $probe of round $round stopped on [llength $pins] pins without access"
  }
  return $pins
}

# Open every signal net of the cells of some pins and of every cell within 1 um of them, and return
# the names of the nets opened
proc eco_open_around {pins} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 1.0]
  set opened {}
  foreach pin $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: the router named the pin $pin, whose cell $name is not in the block"
    }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
          || [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend opened [$net getName]
        }
      }
    }
  }
  return $opened
}

set ::eco_script [info script]
set ::eco_spef $spef

# Repair and route again, up to ECO_ROUNDS times while a slack stays below zero
# Under the coupling bound a repaired net's estimated wire can read better than its routed one.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
for {set round 1} {$round <= $rounds} {incr round} {

  # Note each cell's master, place and nets, to find what the round changes
  set before [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }

  # Bar the cells that the flow bars
  # The fill stage sets no don't-use list, and without one the round put 41 HB4xp67 and a BUFx2 of RVT
  # on the closing block.
  set_dont_use $::env(DONT_USE_CELLS)

  # Apply the edits, or repair slew, capacitance, setup and hold
  global_route -start_incremental
  clock_gather_branch_registers
  if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
    puts "eco: edits from $::env(ECO_EDITS)"
  } else {
    if {$::eco_bound eq "corners"} {
      eco_corner_repair $round
    }
    repair_design_helper
    if {[info exists ::env(ECO_SETUP_MARGIN)]} {
      repair_timing_helper -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
    } else {
      repair_timing_helper -hold_margin $::env(ECO_HOLD_MARGIN)
    }
  }

  # Legalize only the new and resized cells
  # Cells that the round left alone are locked, so that legalization doesn't shift them off their
  # routed pins.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Find the nets that the round changed
  # Every net of a cell that was added, resized, moved or removed, and of a cell that kept its master
  # and place only the nets of its pins whose net changed. When every net of every touched cell was
  # opened, the grade's round opened 1,507 nets for 22 buffers, because one buffer took 77 sinks of a
  # net and every other net of those 77 cells went with them; this way it opens 38.
  set changed 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      }
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      dict unset before $name
      continue
    }
    incr changed
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] old_master old_location old_nets
      dict unset before $name
      if {$old_master eq [lindex $now 0] && $old_location eq [lindex $now 1]} {
        set old_pins [dict create {*}[concat {*}$old_nets]]
        set new_pins [dict create {*}[concat {*}$nets]]
        foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
          set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
          set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
          if {$old_net ne $new_net} {
            foreach net [list $old_net $new_net] {
              if {$net ne ""} {
                dict set touched $net 1
              }
            }
          }
        }
        continue
      }
      foreach pair $old_nets {
        dict set touched [lindex $pair 1] 1
      }
    }
    foreach pair $nets {
      dict set touched [lindex $pair 1] 1
    }
  }
  dict for {name old} $before {
    incr changed
    foreach pair [lindex $old 2] {
      dict set touched [lindex $pair 1] 1
    }
  }

  # Open the wires of the changed nets and route them again
  # The trunk's rule keeps the kit's spacing at its buffer pins, so a fresh session's router finds the
  # routed block as clean as the route stage left it, and only these nets need routing.
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {$changed > 0} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
      -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]

    # Probe the route in a session of its own, and open the nets around each pin without access
    # The router can stop with DRT-1231 on a pin of a net that the round left alone, and a route that
    # follows in the same session keeps what the stopped route held: in the grade's round its first
    # route stopped in its third pass on the SI pin of a register, and every later route of that
    # session reported the 12 violations left at that point, at places where the written database and
    # a fresh session's checker found none. So the route runs first in a probe session on a copy of
    # the database and the guides. The router names such pins only in its log, so they are read from
    # the probe's log, and every signal net of their cells and of the cells within 1 um is opened
    # here before the probe runs again. The route in this session follows a probe that finished.
    set routed "[dict size $touched] nets routed again"
    set opened_count 0
    set probe_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_probe_drc.rpt -droute_end_iter 64 -verbose 1]
    for {set probe 1} {1} {incr probe} {
      set pins [eco_route_probe $round $probe $probe_args]
      if {[llength $pins] == 0} {
        break
      }
      if {$probe == 3} {
        error "eco: the probe's router still finds pins without access after $probe runs: [join $pins {, }]"
      }
      set opened [eco_open_around $pins]
      puts "eco: the probe's router found [llength $pins] pins without access ([join $pins {, }]), so [llength $opened] nets of their cells and neighbors are opened"
      incr opened_count [llength $opened]
    }
    if {$opened_count > 0} {
      set routed "$routed, and $opened_count nets at pins without access"
    }
    detailed_route {*}$route_args

    # Open the nets of what the route leaves and route once more, then stop on what is left
    # The nets named in the router's report, supply nets aside, are opened and routed again once.
    set report [open $::env(REPORTS_DIR)/5_2_eco_drc.rpt]
    set text [read $report]
    close $report
    set violations [regexp -all -line {^\s*violation type:} $text]
    if {$violations > 0} {
      set opened [dict create]
      foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          dict set opened $name 1
        }
      }
      puts "eco: the route left $violations violations, so their [dict size $opened] nets are routed again"
      detailed_route {*}$route_args
      set routed "$routed, and [dict size $opened] nets at violations"
      set report [open $::env(REPORTS_DIR)/5_2_eco_drc.rpt]
      set violations [regexp -all -line {^\s*violation type:} [read $report]]
      close $report
    }
    if {$violations > 0} {
      error "eco: the route left $violations violations ($routed), see $::env(REPORTS_DIR)/5_2_eco_drc.rpt"
    }
    global_connect
    puts "eco: $changed cells added, resized or removed, $routed"
    eco_extract $spef
    puts [format "eco: after round %d, setup %.1f ps, hold %.1f ps" $round [sta::worst_slack -max] [sta::worst_slack -min]]
  } else {
    puts "eco: nothing to fix"
    break
  }
  # With corners the next round's sessions judge the bound, and stop when they change nothing
  if {$::eco_bound ne "corners" && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
    break
  }
}

# Report the bound at each corner on the routed result
if {$::eco_bound eq "corners"} {
  set folder $::env(RESULTS_DIR)/eco_corners
  write_db $folder/final.odb
  foreach corner {FF SS} {
    eco_corner_session "routed result" $corner $folder/final.odb "" "" 1
  }
}

# Repair the corners that the router leaves between two nets, where the grade asks for it
if {[info exists ::env(ROUTE_CORNER_REPAIR)] && $::env(ROUTE_CORNER_REPAIR)} {
  source [file join [file dirname [info script]] corner_repair.tcl]
  corner_repair 5_3_eco
}
