# Port delays at a fixed clock arrival
#
# The sign-off's port delays refer to the register nearest the mean clock arrival (at_mean_arrival of
# the sign-off's SDC helper). Under the coupling bound that register's arrival is read on the data
# side without CRPR, so an input's hold check comes out too hard and an output's too kind. After
# hold_ports_at, every later definition of at_mean_arrival by the helper is replaced by one that
# returns '-clock CLOCK -mean_arrival PS', and set_input_delay and set_output_delay add that arrival
# to an input delay and take it from an output delay. Delays without -mean_arrival pass unchanged.
# ::fixed_shifted counts the delays that were moved, by clock and command.

# Put a port delay at the fixed arrival of its clock
proc shift_port_delay {command sign words} {
  set index [lsearch -exact $words -mean_arrival]
  if {$index < 0} {
    return [::fixed_$command {*}$words]
  }
  set arrival [lindex $words $index+1]
  set words [lreplace $words $index $index+1]
  set positions {}
  for {set position 0} {$position < [llength $words]} {incr position} {
    set word [lindex $words $position]
    if {$word in {-clock -reference_pin}} {
      incr position
    } elseif {![string match -* $word] || [string is double -strict $word]} {
      lappend positions $position
    }
  }
  if {[llength $positions] != 2} {
    error "$command $words: cannot find the delay and the ports"
  }
  set position [lindex $positions 0]
  lset words $position [expr {[lindex $words $position] + $sign * $arrival}]
  dict incr ::fixed_shifted "[lindex $words [expr {[lsearch -exact $words -clock] + 1}]] $command"
  return [::fixed_$command {*}$words]
}

# Replace at_mean_arrival each time the sign-off's helper defines it
proc fixed_arrival {command code result operation} {
  if {[file normalize [lindex $command end]] ne "/opt/signoff/sdc.tcl"} {
    return
  }
  proc ::at_mean_arrival {clock} {
    if {![dict exists $::fixed_means $clock]} {
      error "no fixed arrival for the clock $clock"
    }
    return [list -clock $clock -mean_arrival [dict get $::fixed_means $clock]]
  }
}

# Hold the ports of each clock in the dictionary {clock ps ...} at that arrival for every later SDC read
proc hold_ports_at {means} {
  set ::fixed_means $means
  set ::fixed_shifted [dict create]
  if {[info commands ::fixed_set_input_delay] eq ""} {
    rename ::set_input_delay ::fixed_set_input_delay
    rename ::set_output_delay ::fixed_set_output_delay
    proc ::set_input_delay {args} {
      shift_port_delay set_input_delay 1 $args
    }
    proc ::set_output_delay {args} {
      shift_port_delay set_output_delay -1 $args
    }
    trace add execution source leave fixed_arrival
  }
}
