# Netlist tracing

# Follow a net back through buffers and inverters to the pin that drives it
proc net_driver {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [$inst isBlock] || [$inst findITerm CLK] ne "NULL"} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Collect the pins that a net reaches through buffers and inverters
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output ""
    set inputs 0
    foreach pin [$inst getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} {
        set output $pin
      } elseif {[$pin isInputSignal]} {
        incr inputs
      }
    }
    if {$inputs == 1 && $output ne "" && [$inst findITerm CLK] eq "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[net_sinks [$output getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Trace a clock pin back to its port through buffers, inverters and clock gates
# The port found for each clock net is kept, since thousands of flops share a net.
proc clock_port {inst} {
  global clock_ports
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {![info exists clock_ports] || ![dict exists $clock_ports $key]} {
    set source [net_driver $net]
    if {$source eq ""} {
      set port ""
    } elseif {[string match *dbBTerm $source]} {
      set port [$source getName]
    } else {
      set port [clock_port [$source getInst]]
    }
    dict set clock_ports $key $port
  }
  return [dict get $clock_ports $key]
}

# Find the registers of a port
# An input may reach its register through one gate, such as a synchronous reset.
proc port_registers {bterm} {
  set registers {}
  if {[$bterm getIoType] ne "INPUT"} {
    set source [net_driver [$bterm getNet]]
    if {[string match *dbITerm $source] && [[$source getInst] findITerm CLK] ne "NULL"} {
      lappend registers [$source getInst]
    }
    return $registers
  }
  foreach sink [net_sinks [$bterm getNet]] {
    set inst [$sink getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend registers $inst
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach next [net_sinks [$output getNet]] {
        if {[[$next getInst] findITerm CLK] ne "NULL"} {
          lappend registers [$next getInst]
        }
      }
    }
  }
  return [lsort -unique $registers]
}
