# Scan insertion

source [file join [file dirname [info script]] netlist.tcl]

# Swap the plain flops for scan flops, except the synchronizer stages
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Collect the plain flops
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  # Find the synchronizer stages, which stay plain flops
  # A first stage takes its data straight from a flop of the other clock, and a later stage straight
  # from a stage that feeds nothing else.
  set synchronizers [dict create]
  set found 1
  while {$found} {
    set found 0
    foreach inst $flops {
      set name [$inst getName]
      if {[dict exists $synchronizers $name]} {
        continue
      }
      set source [net_driver [[$inst findITerm D] getNet]]
      if {$source eq "" || ![string match *dbITerm $source]} {
        continue
      }
      set source_inst [$source getInst]
      if {[$source_inst findITerm CLK] eq "NULL" || [$source_inst isBlock]} {
        continue
      }
      set clock [clock_port $inst]
      set first [expr {$clock ne [clock_port $source_inst]}]
      set later [expr {[dict exists $synchronizers [$source_inst getName]]
        && [llength [net_sinks [$source getNet]]] == 1}]
      if {$first || $later} {
        dict set synchronizers $name $clock
        set found 1
      }
    }
  }

  # Swap every other flop for the scan flop of the same size and flavor
  # The kit's flops have no scan twin of the same pins, so each one is replaced by a new instance of its name.
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $synchronizers $name]} {
      continue
    }
    regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavor
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }

  puts "scan: $swapped flops swapped, [dict size $synchronizers] synchronizer flops kept"
  dict for {name clock} $synchronizers {
    puts "scan: synchronizer $name on $clock"
  }
}

# Stitch the scan flops into chains by placement
# The clock with most flops gets every chain but the last, and the other clock the last one. Each
# chain takes a slice of its flops from west to east, up the west half of the slice and down the east half.
proc scan_stitch {} {
  set block [ord::get_db_block]
  set chains 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
      incr chains
    }
  }

  # Group the scan flops by clock
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
      dict lappend domains [clock_port $inst] $inst
    }
  }
  if {[dict size $domains] != 2} {
    error "scan: expected scan flops on two clocks, found [dict keys $domains]"
  }
  set clocks [dict keys $domains]
  if {[llength [dict get $domains [lindex $clocks 0]]] < [llength [dict get $domains [lindex $clocks 1]]]} {
    set clocks [lreverse $clocks]
  }
  lassign $clocks main_clock other_clock

  # Order each chain
  set order {}
  set main_flops [lsort -command scan_compare_x [dict get $domains $main_clock]]
  set main_chains [expr {$chains - 1}]
  set count [llength $main_flops]
  for {set chain 0} {$chain < $main_chains} {incr chain} {
    set slice [lrange $main_flops [expr {$chain * $count / $main_chains}] \
      [expr {($chain + 1) * $count / $main_chains - 1}]]
    lappend order [scan_serpentine $slice]
  }
  lappend order [scan_serpentine [lsort -command scan_compare_x [dict get $domains $other_clock]]]

  # Connect each chain from its scan input to its scan output
  set unused {}
  set unused_cells {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lindex $order $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [$previous getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $inst]
    }

    # Drive the scan output from the last flop, through the port buffer if there is one
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [scan_net_driver $port_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      lappend unused [$input getNet]
      $input disconnect
      $input connect $previous
      scan_place_by_port [$driver getInst] "scan_out\[$chain\]"
    } else {
      if {$driver ne ""} {
        $driver disconnect
        lappend unused_cells [$driver getInst]
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
      scan_place_by_port $buffer "scan_out\[$chain\]"
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net
    }
    set clock [expr {$chain < $main_chains ? $main_clock : $other_clock}]
    puts "scan: chain $chain on $clock, [llength $flops] flops"
  }

  # Remove the tie cells that drove the scan outputs
  foreach net $unused {
    set driver [scan_net_driver $net]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne ""} {
      lappend unused_cells [$driver getInst]
    }
  }
  foreach inst $unused_cells {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Place a port's buffer beside its pin
# The scan output buffers stood by the chains' last flops, 20 to 60 um from their pins, and the
# block's timing model, which holds no wire after the last cell, read those outputs up to 13.1 ps
# fast at a 20 fF load. Beside the pin the buffer drives the port through a short wire.
proc scan_place_by_port {inst port} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[$block findBTerm $port] getBBox]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
  set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Trace each chain back from its scan output to its scan input
# Returns one entry a chain: its clock, the flops in shift order, the inverting stages and the port it
# started from. Tracing backwards sees one driver a pin, whatever else a flop's output drives, and
# passes the buffers and inverters that repair added.
proc scan_trace {} {
  set block [ord::get_db_block]
  set limit [llength [$block getInsts]]
  set chains {}
  for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    set inversions 0
    set start ""
    set steps 0
    while {$start eq ""} {
      set driver [scan_net_driver $net]
      if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            set start [$bterm getName]
          }
        }
        if {$start eq ""} {
          set start "undriven net [$net getName]"
        }
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        set flops [linsert $flops 0 $inst]
        set input [$inst findITerm SI]
        incr inversions
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set input [$inst findITerm A]
        if {[string match INV* $master]} {
          incr inversions
        }
      } else {
        set start "cell [$inst getName] ($master)"
        break
      }
      set net [$input getNet]
      if {$net eq "NULL" || [incr steps] > $limit} {
        set start "open or looped at [$inst getName]"
        break
      }
    }
    set clock [expr {[llength $flops] ? [clock_port [lindex $flops 0]] : ""}]
    lappend chains [list $clock $flops $inversions $start]
  }
  return $chains
}

# Write the order of flops in every chain, for the scan shift simulation
proc scan_write {file_name source} {
  set chains [scan_trace]
  set output [open $file_name w]
  puts $output "# Scan chains of [[ord::get_db_block] getName], traced in $source"
  puts $output "# A line gives chain, position from scan_in and flop. Every flop shifts SI to QN inverted, and"
  puts $output "# inversions counts every inverting stage from the scan input to the scan output."
  set chain 0
  foreach entry $chains {
    lassign $entry clock flops inversions start
    puts $output "chain $chain clock $clock flops [llength $flops] inversions $inversions from $start"
    set position 0
    foreach inst $flops {
      puts $output "$chain $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
    incr chain
  }
  close $output
  puts "scan: [llength $chains] chains written to $file_name"
}

# Return the output pin that drives a net
proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Compare two instances by their x position
proc scan_compare_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

# Compare two instances by their y position
proc scan_compare_y {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

# Order a slice of flops sorted by x up its west half and down its east half
proc scan_serpentine {flops} {
  set half [expr {[llength $flops] / 2}]
  set west [lsort -command scan_compare_y [lrange $flops 0 [expr {$half - 1}]]]
  set east [lsort -decreasing -command scan_compare_y [lrange $flops $half end]]
  return [concat $west $east]
}

# Return the net on a flop's output, creating one if the output is unused
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Reorder each chain leaf by leaf
# A link from one flop's QN to the next flop's SI has no logic, so the skew between their leaf buffers
# counts in full against its hold. Stitched by place before the tree, 2,855 of 6,707 links joined two
# leaves. Each chain keeps its flops, its ends and its
# clock. Its flops are grouped by the leaf net on their clock pins, in the order in which each leaf
# first appears in the chain, and keep their order within a group.
proc scan_order_by_leaf {} {
  set crossings_before 0
  set crossings_after 0
  set chain 0
  foreach entry [scan_trace] {
    lassign $entry clock flops inversions start
    if {[llength $flops] == 0 || ![string match scan_in* $start]} {
      error "scan: chain $chain cannot be traced ($start)"
    }

    # Group the flops by leaf
    set groups [dict create]
    set previous_leaf ""
    foreach inst $flops {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr crossings_before
      }
      set previous_leaf $leaf
      dict lappend groups $leaf $inst
    }
    set order [concat {*}[dict values $groups]]
    incr crossings_after [expr {[dict size $groups] - 1}]

    # Find the pin that takes the last flop's output towards the scan output
    set end_pin ""
    set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
    while {1} {
      set driver [scan_net_driver $net]
      if {$driver eq ""} {
        error "scan: chain $chain has no driver on [$net getName]"
      }
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        break
      }
      set end_pin [$inst findITerm A]
      set net [$end_pin getNet]
    }

    # Connect the flops in their new order
    set previous [[[lindex $flops 0] findITerm SI] getNet]
    set old_nets [lmap inst [lrange $flops 1 end] {[$inst findITerm SI] getNet}]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $inst]
    }
    if {$end_pin eq ""} {
      error "scan: chain $chain ends on a flop with no buffer before its scan output"
    }
    $end_pin connect $previous
    scan_remove_unloaded $old_nets
    puts "scan: chain $chain on $clock, [llength $flops] flops on [dict size $groups] leaves"
    incr chain
  }
  puts "scan: links between leaves $crossings_before before, $crossings_after after"
}

# Remove the buffers that a reordered chain left without loads, and their nets
proc scan_remove_unloaded {nets} {
  foreach net $nets {
    while {[llength [$net getBTerms]] == 0} {
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver $iterm
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set inst [$driver getInst]
      set upstream [[$inst findITerm A] getNet]
      puts "scan: removing [$inst getName], left without loads"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $upstream
    }
  }
}
