# ECO 1 metal-only check

read_db $::env(ECO1_FINAL_ODB)
set block [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO1_BASE_ODB)
set base [[$base_db getChip] getBlock]
source [file join [file dirname [info script]] eco1_wires.tcl]

# Apply a test case to the final design, if one is given
if {[info exists ::env(ECO1_CASE)] && $::env(ECO1_CASE) ne ""} {
  puts "eco1 check: case $::env(ECO1_CASE)"
  source $::env(ECO1_CASE)
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  if {$failures <= 40} {
    puts "eco1 check: FAIL $message"
  }
}

# Read the changed nets
set listed [dict create]
set file [open $::env(ECO1_NETS)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set listed [lindex $line 0] [lindex $line 1]
  } elseif {[llength $line] != 0} {
    fail "unparsed line in $::env(ECO1_NETS): $line"
  }
}
close $file
if {[dict size $listed] == 0} {
  fail "no changed nets in $::env(ECO1_NETS)"
}

# Compare every cell's master, place, orientation and status
set cells_changed 0
foreach inst [$base getInsts] {
  set name [$inst getName]
  set final [$block findInst $name]
  if {$final eq "NULL"} {
    fail "cell $name was removed"
    incr cells_changed
    continue
  }
  set before [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  set after [list [[$final getMaster] getName] {*}[$final getLocation] [$final getOrient] [$final getPlacementStatus]]
  if {$before ne $after} {
    fail "cell $name changed from {$before} to {$after}"
    incr cells_changed
  }
}
if {[llength [$block getInsts]] != [llength [$base getInsts]]} {
  fail "[llength [$block getInsts]] cells against [llength [$base getInsts]] in the base"
}
puts "eco1 check: [llength [$base getInsts]] cells compared, $cells_changed changed"

# List a net's pins, wire data and special shapes
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc wire_data {wire} {
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

proc special_shapes {net} {
  set shapes {}
  foreach wire [$net getSWires] {
    lappend shapes [$wire getWireType]
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        lappend shapes [list $via [$box xMin] [$box yMin] [$box getWireShapeType]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$box getWireShapeType]]
      }
    }
  }
  return $shapes
}

proc rule_name {net} {
  set rule [$net getNonDefaultRule]
  return [expr {$rule eq "NULL" ? "" : [$rule getName]}]
}

# Compare every net outside the list with its old self
# A held net keeps its pins, its rule and exactly its old wire data, which holds every segment, via
# and patch on every layer.
set held 0
set held_changed 0
set clock_nets 0
foreach net [$base getNets] {
  set name [$net getName]
  if {[dict exists $listed $name]} {
    continue
  }
  set final [$block findNet $name]
  if {$final eq "NULL"} {
    fail "net $name was removed"
    incr held_changed
    continue
  }
  incr held
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
  set differences {}
  if {[net_pins $net] ne [net_pins $final]} {
    lappend differences pins
  }
  if {[rule_name $net] ne [rule_name $final] || [$net isSpecial] != [$final isSpecial]} {
    lappend differences rule
  }
  if {[wire_data [$net getWire]] ne [wire_data [$final getWire]]} {
    lappend differences wires
  }
  if {[special_shapes $net] ne [special_shapes $final]} {
    lappend differences "special wires"
  }
  if {[llength $differences] > 0} {
    fail "held net $name changed its [join $differences {, }]"
    incr held_changed
  }
}
foreach net [$block getNets] {
  if {[$base findNet [$net getName]] eq "NULL" && ![dict exists $listed [$net getName]]} {
    fail "new net [$net getName] is not listed"
    incr held_changed
  }
}
puts "eco1 check: $held nets outside the list compared, $clock_nets of them clock nets, $held_changed changed"

# Check the changed nets' shapes on M6 and up
# Their pins and lower wires may change, but their shapes from M6 up, vias to M6 included, must be
# the base's, so that M6 to M9 keep exactly the base's wires, vias and fill.
set upper_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
proc upper_shapes {net} {
  global upper_level
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return {}
  }
  set shapes {}
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind object
    set layer [expr {$kind eq "via" ? [$object getTopLayer] : $object}]
    if {[$layer getRoutingLevel] >= $upper_level} {
      lappend shapes [lreplace $shape 1 1 [$object getName]]
    }
  }
  return [lsort $shapes]
}
set upper_changed 0
set unrouted 0
dict for {name reason} $listed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "listed net $name is missing"
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [net_pins $net]] > 1} {
    fail "listed net $name has no wire"
    incr unrouted
  }
  if {[llength [$net getSWires]] > 0} {
    fail "listed net $name has special wires"
  }
  if {[$net getSigType] eq "CLOCK"} {
    fail "listed net $name is a clock net"
  }
  set before [upper_shapes [$base findNet $name]]
  set after [upper_shapes $net]
  if {$before ne $after} {
    fail "listed net $name has [llength $before] shapes on M6 and up in the base and [llength $after] now"
    incr upper_changed [expr {max([llength $before], [llength $after])}]
  }
}
puts "eco1 check: [dict size $listed] listed nets, $unrouted unrouted, $upper_changed shapes changed on M6 and up"

# Check the changed nets' spacing to the nets with a non-default rule
# The new wires must keep the trunk rule's spacing wherever it is wider than the kit's. Ruled shapes
# are filed in 5 um bins, grown by their spacing.
set bin [ord::microns_to_dbu 5.0]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set bins [dict create]
set ruled_nets 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  incr ruled_nets
  set spacings [rule_spacings $rule]
  foreach box [layer_boxes [wire_shapes [$net getWire]]] {
    lassign $box layer left bottom right top
    if {![dict exists $spacings $layer]} {
      continue
    }
    set spacing [dict get $spacings $layer]
    for {set x [expr {($left - $spacing) / $bin}]} {$x <= ($right + $spacing) / $bin} {incr x} {
      for {set y [expr {($bottom - $spacing) / $bin}]} {$y <= ($top + $spacing) / $bin} {incr y} {
        dict lappend bins [list [$layer getName] $x $y] [list $left $bottom $right $top $spacing [$net getName]]
      }
    }
  }
}
set closest ""
set too_close 0
dict for {name reason} $listed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach box [layer_boxes [wire_shapes [$net getWire]]] {
    lassign $box layer left bottom right top
    set nearby {}
    for {set x [expr {$left / $bin}]} {$x <= $right / $bin} {incr x} {
      for {set y [expr {$bottom / $bin}]} {$y <= $top / $bin} {incr y} {
        set key [list [$layer getName] $x $y]
        if {[dict exists $bins $key]} {
          lappend nearby {*}[dict get $bins $key]
        }
      }
    }
    foreach ruled [lsort -unique $nearby] {
      lassign $ruled x1 y1 x2 y2 spacing trunk
      set gap [expr {hypot(max(0, max($x1 - $right, $left - $x2)), max(0, max($y1 - $top, $bottom - $y2)))}]
      if {$closest eq "" || $gap < $closest} {
        set closest $gap
      }
      if {$gap < $spacing} {
        fail [format "listed net %s comes %.3f um from %s on %s, inside its rule's %.3f um" $name \
          [expr {$gap / $dbu}] $trunk [$layer getName] [expr {$spacing / $dbu}]]
        incr too_close
      }
    }
  }
}
puts [format "eco1 check: %d nets with a non-default rule, the changed nets' nearest ruled shape %s, %d too close" \
  $ruled_nets [expr {$closest eq "" ? "beyond 5 um" : [format "%.3f um" [expr {$closest / $dbu}]]}] $too_close]

# Compare fill, blockages and obstructions
proc fill_shapes {block} {
  set shapes [lmap fill [$block getFills] {
    set box [odb::Rect]
    $fill getRect $box
    list [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend shapes [list obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend shapes [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}
set fill [fill_shapes $base]
if {$fill ne [fill_shapes $block]} {
  fail "fill, blockages or obstructions changed"
}
puts "eco1 check: [llength $fill] fill shapes, blockages and obstructions compared"

# Read the router's result
set violations ""
set file [open $::env(ECO1_ROUTE_REPORT)]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "violations"} {
    set violations [lindex $line 1]
  }
}
close $file
if {![string is integer -strict $violations]} {
  fail "no violation count in $::env(ECO1_ROUTE_REPORT)"
} elseif {$violations != 0} {
  fail "the router left $violations violations"
}
puts "eco1 check: router violations $violations"

puts "FIGURE eco1_cells_changed $cells_changed"
puts "FIGURE eco1_held_nets_changed $held_changed"
puts "FIGURE eco1_upper_layer_shapes_changed $upper_changed"
puts "FIGURE eco1_rule_spacing_misses $too_close"
puts "FIGURE eco1_nets_rerouted [dict size $listed]"
if {$failures > 0} {
  error "eco1 check: $failures failures"
}
puts "eco1 check: pass"
