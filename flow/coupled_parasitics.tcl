# Coupled parasitics

# Return a name as the database and the SPEF both spell it
proc plain {name} {
  return [string map {\\ ""} $name]
}

# Extract a routed database into a SPEF file with every coupling capacitor kept
# The kit has one set of extraction rules with one process model, so this file serves as the maximum RC
# at SS and as the minimum RC at FF. The threshold is 0 because the tool's default of 0.1 fF left the
# clock nets 41.8 fF (2%) short of this extraction on release 1.1.
proc extract_coupled {odb spef} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  read_db $odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $flow_home/platforms/asap7/rcx_patterns.rules -coupling_threshold 0
  write_spef $spef.part
  file rename -force $spef.part $spef
}

# Write a copy of a SPEF file with the coupling capacitance of some nets, or of every net for "*", scaled
# Every line must parse, and the file must end outside a net, so that a cut or damaged file fails here
# and is never timed with part of its wires missing.
proc scale_coupling {source target nets factor} {
  set every [expr {$nets eq "*"}]
  set wanted [dict create]
  if {!$every} {
    foreach net $nets {
      dict set wanted [plain $net] 0
    }
  }
  set input [open $source]
  set output [open $target.part w]
  set names [dict create]
  set number 0
  set section header
  set net ""
  set held {}
  set scaled_nets 0
  set coupling 0.0
  set ground 0.0
  set count 0
  set femtofarads ""
  while {[gets $input line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    set size [llength $words]
    set parsed 1
    if {$size == 0 || [string match //* $first]} {
    } elseif {$first eq "*D_NET"} {
      if {$net ne "" || $size != 3 || ![string is double -strict [lindex $words 2]]} {
        set parsed 0
      } else {
        set net [lindex $words 1]
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        }
        set net [plain $net]
        set section net
        set head $words
        set line_coupling 0.0
        set line_ground 0.0
        if {$every || [dict exists $wanted $net]} {
          set held [list $line]
          continue
        }
      }
    } elseif {$section eq "header" && $first eq "*C_UNIT"} {
      set units [dict create FF 1.0 PF 1e3]
      if {$size != 3 || ![string is double -strict [lindex $words 1]] || ![dict exists $units [lindex $words 2]]} {
        set parsed 0
      } else {
        set femtofarads [expr {[lindex $words 1] * [dict get $units [lindex $words 2]]}]
      }
    } elseif {$section eq "header" && $first in {*SPEF *DESIGN *DATE *VENDOR *PROGRAM *VERSION *DESIGN_FLOW
        *DIVIDER *DELIMITER *BUS_DELIMITER *T_UNIT *R_UNIT *L_UNIT}} {
    } elseif {$first eq "*NAME_MAP" && $section eq "header" && $size == 1} {
      set section names
    } elseif {$first eq "*PORTS" && $section in {header names} && $size == 1} {
      set section ports
    } elseif {$section eq "names"} {
      if {$size == 2 && [regexp {^\*\d+$} $first]} {
        dict set names $first [lindex $words 1]
      } else {
        set parsed 0
      }
    } elseif {$section eq "ports"} {
      set parsed [expr {$size >= 2 && [lindex $words 1] in {I O B}}]
    } elseif {$section in {net conn cap res}} {
      if {$first eq "*CONN" && $size == 1 && $section eq "net"} {
        set section conn
      } elseif {$first in {*I *P} && $size >= 3 && $section eq "conn"} {
      } elseif {$first eq "*CAP" && $size == 1 && $section in {net conn}} {
        set section cap
      } elseif {$first eq "*RES" && $size == 1 && $section in {net conn cap}} {
        set section res
      } elseif {$first eq "*END" && $size == 1} {
        if {[llength $held] > 0} {
          if {$factor != 1.0} {
            lassign $head keyword name total
            lset held 0 [format "*D_NET %s %.6g" $name [expr {$total + ($factor - 1.0) * $line_coupling}]]
          }
          lappend held $line
          puts $output [join $held \n]
          dict set wanted $net 1
          incr scaled_nets
          set coupling [expr {$coupling + $line_coupling}]
          set ground [expr {$ground + $line_ground}]
          set held {}
          set net ""
          set section after
          continue
        }
        set net ""
        set section after
      } elseif {$section eq "cap" && $size == 3 && [string is digit -strict $first]
          && [string is double -strict [lindex $words 2]]} {
        set line_ground [expr {$line_ground + [lindex $words 2]}]
      } elseif {$section eq "cap" && $size == 4 && [string is digit -strict $first]
          && [string is double -strict [lindex $words 3]]} {
        if {[llength $held] > 0} {
          set value [lindex $words 3]
          set line_coupling [expr {$line_coupling + $value}]
          incr count
          if {$factor == 1.0} {
            lappend held $line
            continue
          }
          set line [format "%s %s %s %.6g" $first [lindex $words 1] [lindex $words 2] [expr {$value * $factor}]]
        }
      } elseif {$section eq "res" && $size == 4 && [string is digit -strict $first]
          && [string is double -strict [lindex $words 3]]} {
      } else {
        set parsed 0
      }
    } else {
      set parsed 0
    }
    if {!$parsed} {
      close $input
      close $output
      file delete $target.part
      error "[file tail $source] line $number: cannot parse \"[string range $line 0 80]\""
    }
    if {[llength $held] > 0} {
      lappend held $line
    } else {
      puts $output $line
    }
  }
  close $input
  close $output
  if {$net ne ""} {
    file delete $target.part
    error "[file tail $source] ends inside the net $net after $number lines, so it is cut short"
  }
  set missing [dict keys [dict filter $wanted value 0]]
  if {[llength $missing] > 0} {
    file delete $target.part
    error "[file tail $source] has no parasitics for [llength $missing] clock nets, [lindex $missing 0] first"
  }
  if {$femtofarads eq ""} {
    file delete $target.part
    error "[file tail $source] gives no capacitance unit"
  }
  file rename -force $target.part $target
  return [list $scaled_nets $count [expr {$ground * $femtofarads}] [expr {$coupling * $femtofarads}]]
}

# Refuse a net with loads that the parasitics (of one name) leave out, and return the count of drivers
# left out
# The tree's dummy loads and the SRAMs' unused outputs drive nothing, so only they may be left out.
proc check_annotation {{name ""}} {
  with_output_to_variable report [list report_parasitic_annotation -name $name -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "cannot read the parasitic annotation report"
  }
  set loaded {}
  foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $driver]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net]] > 0} {
      lappend loaded $driver
    }
  }
  if {$partial > 0 || [llength $loaded] > 0} {
    error "[expr {$name eq "" ? "" : "$name: "}]$partial drivers partly annotated, [llength $loaded] driven nets not annotated ([lindex $loaded 0] first)"
  }
  return $unannotated
}
