# Netlist edits between two sessions
#
# A repair that runs in a session of its own (one corner loaded) writes what it changed as a script of
# the commands below, and the session that routes sources it on the same database. The script holds
# new nets, new cells with their master, place and orientation, swapped masters, changed connections
# of cell pins and ports, and removed cells and nets, in that order.

# Note every cell's master and pin nets, every port's net and every net's name
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set pins [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
  }
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    dict set ports [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] 1
  }
  return [list $cells $ports $nets]
}

# Write the edits from the snapshot to the block as it is now; returns the counts
proc eco_write_edits {snapshot file} {
  lassign $snapshot cells_before ports_before nets_before
  lassign [eco_snapshot] cells_after ports_after nets_after
  set block [ord::get_db_block]
  set lines {}
  set counts [dict create nets 0 cells 0 swaps 0 pins 0 ports 0 removed_cells 0 removed_nets 0]

  dict for {name -} $nets_after {
    if {![dict exists $nets_before $name]} {
      lappend lines [list eco_net $name]
      dict incr counts nets
    }
  }
  set connections {}
  dict for {name cell} $cells_after {
    lassign $cell master pins
    if {![dict exists $cells_before $name]} {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      lappend lines [list eco_cell $name $master $x $y [$inst getOrient]]
      dict incr counts cells
      set old_pins [dict create]
    } else {
      lassign [dict get $cells_before $name] old_master old_pins
      if {$old_master ne $master} {
        lappend lines [list eco_swap $name $master]
        dict incr counts swaps
      }
    }
    dict for {pin net} $pins {
      if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
        lappend connections [list eco_pin $name $pin $net]
        dict incr counts pins
      }
    }
  }
  lappend lines {*}$connections
  dict for {name net} $ports_after {
    if {![dict exists $ports_before $name] || [dict get $ports_before $name] ne $net} {
      lappend lines [list eco_port $name $net]
      dict incr counts ports
    }
  }
  dict for {name -} $cells_before {
    if {![dict exists $cells_after $name]} {
      lappend lines [list eco_drop_cell $name]
      dict incr counts removed_cells
    }
  }
  dict for {name -} $nets_before {
    if {![dict exists $nets_after $name]} {
      lappend lines [list eco_drop_net $name]
      dict incr counts removed_nets
    }
  }
  set handle [open $file w]
  puts $handle "# Netlist edits written by flow/eco_edits.tcl"
  puts $handle [join $lines \n]
  close $handle
  return $counts
}

# The commands of an edit script

proc eco_find {kind name} {
  set object [[ord::get_db_block] find$kind $name]
  if {$object eq "NULL"} {
    error "eco edits: no [string tolower $kind] $name"
  }
  return $object
}

proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco edits: the net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master x y orient} {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    error "eco edits: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $found $name]
  if {$inst eq "NULL"} {
    error "eco edits: cannot create the cell $name"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc eco_swap {name master} {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL" || ![[eco_find Inst $name] swapMaster $found]} {
    error "eco edits: cannot give $name the master $master"
  }
}

proc eco_pin {name pin net} {
  set iterm [[eco_find Inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco edits: $name has no pin $pin"
  }
  $iterm disconnect
  if {$net ne ""} {
    $iterm connect [eco_find Net $net]
  }
}

proc eco_port {name net} {
  set bterm [eco_find BTerm $name]
  $bterm disconnect
  if {$net ne ""} {
    $bterm connect [eco_find Net $net]
  }
}

proc eco_drop_cell {name} {
  odb::dbInst_destroy [eco_find Inst $name]
}

proc eco_drop_net {name} {
  odb::dbNet_destroy [eco_find Net $name]
}
