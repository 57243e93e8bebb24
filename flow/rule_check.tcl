# Router rule check of a routed block

set odb $::env(RULE_ODB)
set out [file normalize $::env(RULE_OUT)]
file mkdir $out
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
puts "rule_check: database $odb"

# Check the whole die, or read an earlier report with its marker count (RULE_REPORT, RULE_MARKERS)
if {[info exists ::env(RULE_REPORT)]} {
  set report [file normalize $::env(RULE_REPORT)]
  set markers $::env(RULE_MARKERS)
  puts "rule_check: reading $report, $markers markers expected"
} else {
  set report $out/rule_check.rpt
  file delete $report
  set die [$block getDieArea]
  set start [clock seconds]
  puts "rule_check: checking the die, [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report -marker_name rule_check
  set category [$block findMarkerCategory rule_check]
  if {$category eq "NULL"} {
    error "rule_check: the checker left no marker category"
  }
  set markers [$category getMarkerCount]
  puts "rule_check: $markers markers in [expr {[clock seconds] - $start}] s"
}
if {![file readable $report]} {
  error "rule_check: no report $report"
}

# Parse every entry, three lines each
# A report cut at an entry boundary parses cleanly, so the entry count must also equal the markers.
set file [open $report]
set lines [split [string trimright [read $file] \n] \n]
close $file
set entries {}
set number 0
foreach {type_line source_line box_line} $lines {
  incr number 3
  if {![regexp {^violation type: (.+)$} $type_line -> type] ||
      ![regexp {^\s*srcs:((?: \S+)*)\s*$} $source_line -> sources] ||
      ![regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $box_line -> x1 y1 x2 y2 layer]} {
    error "rule_check: unparsed entry ending at line $number of $report"
  }
  set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  lappend entries [dict create type $type sources [regexp -all -inline {\S+} $sources] box $box layer $layer]
}
if {[llength $entries] != $markers} {
  error "rule_check: parsed [llength $entries] entries, the checker counted $markers markers"
}
puts "rule_check: parsed [llength $entries] entries"

# Name the kind of a net
# A trunk net is a clock net with a non-default rule, and a tie net is driven by a tie cell.
proc net_kind {net} {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return supply
  }
  if {[$net getSigType] eq "CLOCK"} {
    return [expr {[$net getNonDefaultRule] ne "NULL" ? "trunk" : "clock"}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return [expr {[string match spare_* [[$iterm getInst] getName]] ? "spare tie" : "tie"}]
    }
  }
  return signal
}

proc instance_kind {inst} {
  return [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
  }
  return $net
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
  }
  return $inst
}

# Name the kind of each source that the checker lists
proc source_kind {source} {
  if {![regexp {^(\w+):(.*)$} $source -> class name]} {
    error "rule_check: unparsed source $source"
  }
  switch $class {
    net {
      set net [find_net $name]
      if {$net eq "NULL"} {
        error "rule_check: no net $name"
      }
      return [net_kind $net]
    }
    inst {
      set inst [find_instance $name]
      if {$inst eq "NULL"} {
        error "rule_check: no instance $name"
      }
      return [instance_kind $inst]
    }
    iterm {
      set inst [find_instance [file dirname $name]]
      if {$inst eq "NULL"} {
        error "rule_check: no instance for $name"
      }
      return [instance_kind $inst]
    }
    bterm {
      return port
    }
    obstruction {
      return blockage
    }
  }
  error "rule_check: unknown source class $class"
}

# Index windows by layer in 2 um bins
set bin_size [expr {2 * $dbu}]
proc bin_keys {layer box} {
  global bin_size
  lassign $box x1 y1 x2 y2
  set keys {}
  for {set x [expr {$x1 / $bin_size}]} {$x <= $x2 / $bin_size} {incr x} {
    for {set y [expr {$y1 / $bin_size}]} {$y <= $y2 / $bin_size} {incr y} {
      lappend keys $layer,$x,$y
    }
  }
  return $keys
}

proc index_windows {windows} {
  global window_bins window_boxes
  set window_bins [dict create]
  set window_boxes $windows
  set index 0
  foreach window $windows {
    lassign $window layer box
    foreach key [bin_keys $layer $box] {
      dict lappend window_bins $key $index
    }
    incr index
  }
}

# Record a shape against every window that it touches
proc touch {layer box owner form} {
  global window_bins window_boxes hits
  lassign $box x1 y1 x2 y2
  set seen {}
  foreach key [bin_keys $layer $box] {
    if {![dict exists $window_bins $key]} {
      continue
    }
    foreach index [dict get $window_bins $key] {
      if {$index in $seen} {
        continue
      }
      lappend seen $index
      lassign [lindex $window_boxes $index 1] a b c d
      if {$x1 <= $c && $x2 >= $a && $y1 <= $d && $y2 >= $b} {
        dict lappend hits $index [list $owner $form $box]
      }
    }
  }
}

proc via_boxes {via} {
  global via_cache
  set name [$via getName]
  if {![info exists via_cache($name)]} {
    set via_cache($name) [lmap box [$via getBoxes] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
  }
  return $via_cache($name)
}

proc touch_via {via x y owner} {
  global window_layers
  foreach item [via_boxes $via] {
    lassign $item layer x1 y1 x2 y2
    if {$layer in $window_layers} {
      touch $layer [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] $owner via
    }
  }
}

# Transform a master box into the die
proc place_box {orient ox oy x1 y1 x2 y2} {
  switch $orient {
    R0 { return [list [expr {$ox + $x1}] [expr {$oy + $y1}] [expr {$ox + $x2}] [expr {$oy + $y2}]] }
    MX { return [list [expr {$ox + $x1}] [expr {$oy - $y2}] [expr {$ox + $x2}] [expr {$oy - $y1}]] }
    MY { return [list [expr {$ox - $x2}] [expr {$oy + $y1}] [expr {$ox - $x1}] [expr {$oy + $y2}]] }
    R180 { return [list [expr {$ox - $x2}] [expr {$oy - $y2}] [expr {$ox - $x1}] [expr {$oy - $y1}]] }
  }
  error "rule_check: orientation $orient is not handled"
}

proc master_shapes {master} {
  global master_cache
  set name [$master getName]
  if {![info exists master_cache($name)]} {
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend shapes [list {} [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set master_cache($name) $shapes
  }
  return $master_cache($name)
}

# List a routed wire's shapes as layer, box and form, each via as the boxes of its layers
proc wire_pieces {wire} {
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set pieces {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        foreach item [via_boxes $via] {
          lassign $item layer x1 y1 x2 y2
          lappend pieces [list $layer [list [expr {[$point getX] + $x1}] [expr {[$point getY] + $y1}] \
            [expr {[$point getX] + $x2}] [expr {[$point getY] + $y2}]] via]
        }
      } else {
        lappend pieces [list [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] wire]
      }
    }
  }
  return $pieces
}

# Gather every shape that touches a window: routed wires and vias, special wires, cell pins and
# obstructions. Each hit names its owner as net:NAME or inst:NAME.
proc gather {windows} {
  global hits window_layers bin_size
  set hits [dict create]
  set window_layers [lsort -unique [lmap window $windows {lindex $window 0}]]
  index_windows $windows
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set owner net:[$net getName]
    if {[$net getWire] ne "NULL"} {
      foreach piece [wire_pieces [$net getWire]] {
        lassign $piece layer box form
        if {$layer in $window_layers} {
          touch $layer $box $owner $form
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          touch_via $via {*}[$box getViaXY] $owner
        } elseif {[[$box getTechLayer] getName] in $window_layers} {
          touch [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $owner wire
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set near 0
    foreach layer $window_layers {
      foreach key [bin_keys $layer [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]] {
        if {[dict exists $::window_bins $key]} {
          set near 1
          break
        }
      }
    }
    if {!$near} {
      continue
    }
    lassign [$inst getOrigin] ox oy
    set orient [$inst getOrient]
    foreach item [master_shapes [$inst getMaster]] {
      lassign $item pin layer x1 y1 x2 y2
      if {$layer ni $window_layers} {
        continue
      }
      set owner inst:[$inst getName]
      if {$pin ne ""} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          set owner net:[$net getName]
        }
      }
      touch $layer [place_box $orient $ox $oy $x1 $y1 $x2 $y2] $owner [expr {$pin eq "" ? "obstruction" : "pin"}]
    }
  }
}

# Find the other side of entries that list one source
# The checker lists a set of owners, so one source means either the same net on both sides or an
# owner that it does not print. The shapes that touch the marker's box decide which.
set windows {}
set lookups {}
set index 0
foreach entry $entries {
  if {[llength [dict get $entry sources]] == 1} {
    lassign [dict get $entry box] x1 y1 x2 y2
    lappend windows [list [dict get $entry layer] [list [expr {$x1 - 1}] [expr {$y1 - 1}] [expr {$x2 + 1}] [expr {$y2 + 1}]]]
    lappend lookups $index
  }
  incr index
}
puts "rule_check: [llength $lookups] entries list one source, looking up the shapes at their boxes"
gather $windows

set index 0
foreach entry_index $lookups {
  set entry [lindex $entries $entry_index]
  set source [string map {\\ {}} [lindex [dict get $entry sources] 0]]
  set others {}
  set own 0
  if {[dict exists $hits $index]} {
    foreach hit [dict get $hits $index] {
      set owner [lindex $hit 0]
      if {[string map {\\ {}} $owner] eq $source} {
        incr own
      } elseif {$owner ni $others} {
        lappend others $owner
      }
    }
  }
  if {[llength $others]} {
    dict set entry others $others
  } elseif {[dict get $entry type] in {{Min Width} {Min Area} {MinStep}}} {
    dict set entry others {}
  } elseif {$own >= 2} {
    dict set entry others self
  } else {
    dict set entry others missing
  }
  lset entries $entry_index $entry
  incr index
}

# Classify each entry by type, layer and the kinds on its two sides
set classes [dict create]
set lines {}
foreach entry $entries {
  set sources [dict get $entry sources]
  set kinds [lmap source $sources {source_kind $source}]
  if {[dict exists $entry others]} {
    set others [dict get $entry others]
    if {$others eq "self"} {
      lappend kinds "same net"
    } elseif {$others eq "missing"} {
      lappend kinds "not found"
    } elseif {$others eq ""} {
      lappend kinds none
    } else {
      lappend kinds [lindex [lsort [lmap owner $others {source_kind $owner}]] 0]
      lappend sources {*}[lmap owner $others {string cat ($owner)}]
    }
  }
  set pair [join [lsort $kinds] " / "]
  set key [list [dict get $entry type] [dict get $entry layer] $pair]
  set box [lmap value [dict get $entry box] {format %.4f [expr {double($value) / $dbu}]}]
  dict lappend classes $key [format "(%.3f, %.3f)" {*}[lrange $box 0 1]]
  lappend lines [join [list [dict get $entry type] [dict get $entry layer] $pair $box [join $sources]] \t]
}
set file [open $out/rule_check_entries.tsv w]
puts $file [join [list type layer sides box sources] \t]
if {[llength $lines]} {
  puts $file [join $lines \n]
}
close $file

set file [open $out/rule_check_classes.txt w]
puts $file "Router rule check of $odb: [llength $entries] markers"
puts $file [format "%-24s %-6s %-28s %6s  %s" Type Layer Sides Count Examples]
foreach key [lsort -index 0 [lsort -index 1 [lsort -index 2 [dict keys $classes]]]] {
  set places [dict get $classes $key]
  lassign $key type layer pair
  set line [format "%-24s %-6s %-28s %6d  %s" $type $layer $pair [llength $places] [join [lrange $places 0 2] " "]]
  puts $file $line
  puts "rule_check: $line"
}
close $file
puts "rule_check: [dict size $classes] classes written to $out/rule_check_classes.txt"
puts "FIGURE rule_check_markers [llength $entries]"

# Measure the room around every shape of a net with a wider spacing rule
# The checker above holds these nets to the rule's spacing only where it can see the rule, so each
# shape's nearest neighbor is measured here on the layers where the rule asks more than the kit.
set windows {}
set ruled_shapes {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach piece [wire_pieces [$net getWire]] {
    lassign $piece layer_name box form
    set layer [$tech findLayer $layer_name]
    if {[$layer getType] ne "ROUTING" || [$rule getLayerRule $layer] eq "NULL"} {
      continue
    }
    set wide [[$rule getLayerRule $layer] getSpacing]
    set kit [$layer getSpacing]
    if {$wide <= $kit} {
      continue
    }
    lassign $box x1 y1 x2 y2
    lappend windows [list $layer_name [list [expr {$x1 - $wide}] [expr {$y1 - $wide}] [expr {$x2 + $wide}] [expr {$y2 + $wide}]]]
    lappend ruled_shapes [list net:[$net getName] $layer_name $box $form $wide $kit]
  }
}
puts "rule_check: [llength $ruled_shapes] shapes of nets with a wider spacing rule, measuring their neighbors"
gather $windows

set room [dict create]
set short_lines {}
set index 0
foreach item $ruled_shapes {
  lassign $item owner layer box form wide kit
  lassign $box a b c d
  set nearest {}
  if {[dict exists $hits $index]} {
    foreach hit [dict get $hits $index] {
      lassign $hit other other_form other_box
      if {$other eq $owner} {
        continue
      }
      lassign $other_box p q r s
      set dx [expr {max(0, $p - $c, $a - $r)}]
      set dy [expr {max(0, $q - $d, $b - $s)}]
      set distance [expr {$dx > 0 && $dy > 0 ? sqrt($dx * $dx + $dy * $dy) : max($dx, $dy)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [expr {$dx > 0 && $dy > 0 ? "corner" : "side"}] $other $other_form $other_box]
      }
    }
  }
  dict incr room [list $layer $form total]
  if {$nearest ne "" && [lindex $nearest 0] < $wide} {
    lassign $nearest distance facing other other_form other_box
    set where [expr {$form eq "via" ? "at its via" : ($other_form eq "wire" ? "along the run" : "at a $other_form of the other")}]
    set kind [source_kind $other]
    dict incr room [list $layer $form short]
    dict incr room [list $layer $form $where $facing $kind]
    if {$distance < $kit} {
      dict incr room [list $layer $form below_kit]
    }
    lappend short_lines [join [list $layer $owner $form [lmap value $box {format %.3f [expr {double($value) / $dbu}]}] \
      [format %.1f $distance] $facing $where $kind $other] \t]
  }
  incr index
}
set file [open $out/rule_spacing.tsv w]
puts $file [join [list layer net form box nm facing where kind neighbor] \t]
if {[llength $short_lines]} {
  puts $file [join $short_lines \n]
}
close $file

set file [open $out/rule_spacing.txt w]
puts $file "Room around the shapes of nets with a wider spacing rule, $odb"
puts $file [format "%-6s %-5s %7s %7s %10s  %s" Layer Form Shapes Short "Below kit" "Where, facing, neighbor"]
foreach key [lsort [dict keys $room]] {
  lassign $key layer form what
  if {$what ne "total"} {
    continue
  }
  set short [expr {[dict exists $room [list $layer $form short]] ? [dict get $room [list $layer $form short]] : 0}]
  set below [expr {[dict exists $room [list $layer $form below_kit]] ? [dict get $room [list $layer $form below_kit]] : 0}]
  set parts {}
  dict for {detail count} $room {
    if {[llength $detail] == 5 && [lrange $detail 0 1] eq [list $layer $form]} {
      lappend parts "[lindex $detail 2], [lindex $detail 3], [lindex $detail 4]: $count"
    }
  }
  set line [format "%-6s %-5s %7d %7d %10d  %s" $layer $form [dict get $room $key] $short $below [join $parts {; }]]
  puts $file $line
  puts "rule_check: $line"
}
close $file
puts "FIGURE rule_check_ruled_shapes_short [llength $short_lines]"
