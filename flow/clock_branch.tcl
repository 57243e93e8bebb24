# Hand-built clock branches

# Add a clock buffer at a point, driven by a net, and return the net that it drives
proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_BRANCH_BUFFER)]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Buffer a run from one point to another in equal steps, and return the net at its end
proc clock_run {name from to stages input} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$from_x + ($to_x - $from_x) * $stage / double($stages)}]
    set y [expr {$from_y + ($to_y - $from_y) * $stage / double($stages)}]
    set net [clock_buffer ${name}_$stage $x $y $net]
  }
  return $net
}

# Return the mean place of some pins in microns
proc clock_centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  return [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
}

# Return the place of a port's pin in microns
proc clock_port_place {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Move stray sinks to a nearer leaf of their own tree
# The tree builder left a register 99.5 um from its leaf buffer, clustered with registers at the west
# edge, and its clock slew was 69.5 ps at TT against 60. Each sink farther than a limit from its leaf
# buffer is moved to the nearest leaf buffer of the same tree (the name after clkbuf_leaf_N_), if that
# one is nearer. Leaf buffers of one tree stand at one depth, so the sink keeps its insertion delay
# within the leaf-to-leaf spread.
proc clock_gather_strays {limit} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName] all tree]} {
      dict lappend leaves $tree $inst
    }
  }
  set moved 0
  dict for {tree buffers} $leaves {
    foreach buffer $buffers {
      lassign [$buffer getLocation] bx by
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        set sink [$iterm getInst]
        if {$sink eq $buffer || [$iterm getIoType] ne "INPUT"} {
          continue
        }
        lassign [$sink getLocation] sx sy
        set distance [expr {abs($sx - $bx) + abs($sy - $by)}]
        if {$distance <= $limit} {
          continue
        }
        set best $buffer
        set best_distance $distance
        foreach other $buffers {
          lassign [$other getLocation] ox oy
          set d [expr {abs($sx - $ox) + abs($sy - $oy)}]
          if {$d < $best_distance} {
            set best $other
            set best_distance $d
          }
        }
        puts [format "clock: sink %s %.1f um from %s, moved to %s at %.1f um" [$sink getName] \
          [ord::dbu_to_microns $distance] [$buffer getName] [$best getName] [ord::dbu_to_microns $best_distance]]
        if {$best ne $buffer} {
          $iterm disconnect
          $iterm connect [[$best findITerm Y] getNet]
          incr moved
        }
      }
    }
  }
  puts "clock: $moved stray sinks moved"
}

# Move registers that hang on a branch net to the nearest leaf of their tree
# The tree builder hung u_select.bayer_frame_start of the 1.0 GHz block on the net of the branch buffer
# clkbuf_2_3__f_clk_regs, 106.7 um away, and its clock slew was 118.8 ps at TT against 60. Each register
# on a net that a branch buffer (clkbuf_N_M__f_TREE) drives is moved to the nearest leaf buffer of the
# same tree, which also puts it at the depth of the other registers.
proc clock_gather_branch_registers {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set branches {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName] all tree]} {
      dict lappend leaves $tree $inst
    } elseif {[regexp {^clkbuf_[0-9]+_[0-9]+__f_(.*)$} [$inst getName] all tree]} {
      lappend branches [list $inst $tree]
    }
  }
  set moved 0
  foreach entry $branches {
    lassign $entry buffer tree
    if {![dict exists $leaves $tree]} {
      continue
    }
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      set sink [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} {
        continue
      }
      lassign [$sink getLocation] sx sy
      set best ""
      foreach leaf [dict get $leaves $tree] {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($sx - $lx) + abs($sy - $ly)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      puts [format "clock: register %s on the branch of %s, moved to %s at %.1f um" [$sink getName] \
        [$buffer getName] [$best getName] [ord::dbu_to_microns $best_distance]]
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      incr moved
    }
  }
  puts "clock: $moved registers moved off branch nets"
}

# Print the latency of each clock at each corner, flops and SRAMs apart
proc clock_report {} {
  set srams {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend srams [$master getName]
      }
    }
  }
  sta::worst_slack_cmd max
  foreach corner [sta::scenes] {
    set latencies [dict create]
    foreach pin [sta::all_registers -clock_pins] {
      set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $srams ? "SRAMs" : "flops"}]
      set paths [[lindex [$pin vertices] 0] path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]
            && $path_corner eq $corner} {
          dict lappend latencies "$clock $kind" [expr {[$path arrival] * 1e12}]
        }
      }
      $paths finish
    }
    foreach group [lsort [dict keys $latencies]] {
      set values [lsort -real [dict get $latencies $group]]
      puts [format "clock: %-5s %-15s %5d pins, latency %6.1f to %6.1f ps, mean %6.1f, skew %5.1f" $corner \
        $group [llength $values] [lindex $values 0] [lindex $values end] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {[lindex $values end] - [lindex $values 0]}]]
    }
  }
}
