# Development base with spare clusters

# This makes a development copy of a routed base without spares, for work on ECO 1 before a base with
# spares is built. It puts spare clusters into filler space near the select logic and the threshold
# registers, gives the clock trunk a double-spacing rule, and leaves the tie nets unrouted for the
# held-wire route to wire.
read_db $::env(ECO1_DEVELOPMENT_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

set cluster_cells {
  inv INVx2 4
  buf BUFx2 2
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  nand3 NAND3x1 1
  nor3 NOR3x1 1
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
  ao22 AO22x1 2
  oa22 OA22x2 1
}

proc group_center {pattern} {
  set x 0
  set y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] left bottom
      set x [expr {$x + $left}]
      set y [expr {$y + $bottom}]
      incr count
    }
  }
  if {$count == 0} {
    error "development base: no cell matches $pattern"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Place clusters around the select registers and the threshold registers, and one far off
set select [group_center {u_select.winner_value*}]
set threshold [group_center {g_hyp\\\[4\\\].u_homog.threshold_copy*}]
set die [$block getDieArea]
set centers {}
foreach {origin dx dy} [list $select 0 0 $select -20 0 $select 20 0 $select 0 -12 $select 0 12 \
    $threshold 0 0 $threshold 15 0] {
  lappend centers [list [expr {[lindex $origin 0] + [ord::microns_to_dbu $dx]}] \
    [expr {[lindex $origin 1] + [ord::microns_to_dbu $dy]}]]
}
lappend centers [list [expr {[$die xMin] + [$die dx] / 4}] [expr {[$die yMin] + [$die dy] / 4}]]

# Index the filler cells by row
set rows [dict create]
set orients [dict create]
foreach inst [$block getInsts] {
  if {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    dict set orients [$box yMin] [$inst getOrient]
  }
}
dict for {y cells} $rows {
  dict set rows $y [lsort -integer -index 0 $cells]
}
puts "development base: [dict size $rows] rows with filler cells"

# Index the routed M1 and M2 shapes by row
# A spare pin under an existing wire may have no access left, since the held-wire route cannot move
# that wire, so spares go only where their pins are clear.
source [file join [file dirname [info script]] .. .. flow eco1_wires.tcl]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lower_layers [list [[ord::get_db_tech] findLayer M1] [[ord::get_db_tech] findLayer M2]]
set routed [dict create]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  foreach box [layer_boxes [wire_shapes [$net getWire]]] {
    lassign $box layer left bottom right top
    if {$layer ni $lower_layers} {
      continue
    }
    for {set row [expr {$bottom / $row_height}]} {$row <= $top / $row_height} {incr row} {
      dict lappend routed $row [list $left $bottom $right $top]
    }
  }
}

# Check that no routed M1 or M2 shape covers a pin of a cell placed here
proc pins_clear {master x y orient} {
  global routed row_height
  set shapes [expr {[dict exists $routed [expr {$y / $row_height}]] ? [dict get $routed [expr {$y / $row_height}]] : {}}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        set left [expr {$x + [$box xMin]}]
        set right [expr {$x + [$box xMax]}]
        if {$orient eq "MX"} {
          set bottom [expr {$y + [$master getHeight] - [$box yMax]}]
          set top [expr {$y + [$master getHeight] - [$box yMin]}]
        } else {
          set bottom [expr {$y + [$box yMin]}]
          set top [expr {$y + [$box yMax]}]
        }
        foreach shape $shapes {
          lassign $shape x1 y1 x2 y2
          if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# Find the place in filler space nearest to a point where a cell fits with its pins clear
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc nearest_place {point master} {
  global rows orients site_width
  lassign $point px py
  set width [$master getWidth]
  set best ""
  dict for {y cells} $rows {
    set dy [expr {abs($y - $py)}]
    if {$best ne "" && $dy >= $best_distance} {
      continue
    }
    set runs {}
    set start ""
    foreach cell [concat $cells [list {-1 -1 {}}]] {
      lassign $cell left right
      if {$start ne "" && $left == $end} {
        set end $right
        continue
      }
      if {$start ne "" && $end - $start >= $width} {
        lappend runs [list $start $end]
      }
      set start $left
      set end $right
    }
    foreach run $runs {
      lassign $run start end
      set places {}
      for {set x $start} {$x + $width <= $end} {incr x $site_width} {
        lappend places [list [expr {abs($x - $px)}] $x]
      }
      foreach place [lsort -integer -index 0 $places] {
        lassign $place dx x
        if {$best ne "" && $dx + $dy >= $best_distance} {
          break
        }
        if {[pins_clear $master $x $y [dict get $orients $y]]} {
          set best [list $x $y]
          set best_distance [expr {$dx + $dy}]
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "development base: no place for [$master getName]"
  }
  return $best
}

# Put a spare in filler space, and fill what remains of the filler cells that it replaces
set filler [$db findMaster FILLERxp5_ASAP7_75t_R]
proc place_spare {point master name} {
  global rows orients filler block
  lassign [nearest_place $point $master] x y
  set width [$master getWidth]
  set kept {}
  set gaps {}
  foreach cell [dict get $rows $y] {
    lassign $cell left right inst
    if {$left < $x + $width && $right > $x} {
      odb::dbInst_destroy $inst
      if {$left < $x} {
        lappend gaps $left $x
      }
      if {$right > $x + $width} {
        lappend gaps [expr {$x + $width}] $right
      }
    } else {
      lappend kept $cell
    }
  }
  set spare [odb::dbInst_create $block $master $name]
  $spare setOrient [dict get $orients $y]
  $spare setLocation $x $y
  $spare setPlacementStatus PLACED
  foreach {left right} $gaps {
    for {set fill_x $left} {$fill_x < $right} {incr fill_x [$filler getWidth]} {
      set fill [odb::dbInst_create $block $filler "${name}_fill_$fill_x"]
      $fill setOrient [dict get $orients $y]
      $fill setLocation $fill_x $y
      $fill setPlacementStatus PLACED
      lappend kept [list $fill_x [expr {$fill_x + [$filler getWidth]}] $fill]
    }
  }
  dict set rows $y [lsort -integer -index 0 $kept]
  return $spare
}

# Build each cluster with its tie cell and tie net
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set tie_nets {}
set spares 0
foreach center $centers {
  set cluster [llength $tie_nets]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set tie [place_spare $center $tie_master spare_${cluster}_tie]
  set net [odb::dbNet_create $block spare_${cluster}_tie_net]
  [$tie findITerm L] connect $net
  set members [list $tie]
  foreach {kind cell count} $cluster_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    for {set index 0} {$index < $count} {incr index} {
      set spare [place_spare $center $master spare_${cluster}_${kind}_$index]
      foreach iterm [$spare getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend members $spare
      incr spares
    }
  }
  foreach inst $members {
    [$inst findITerm VDD] connect $vdd
    [$inst findITerm VSS] connect $vss
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
  lappend tie_nets [$net getName]
  lassign $center x y
  set reach [tcl::mathfunc::max {*}[lmap inst $members {
    lassign [$inst getLocation] left bottom
    expr {abs($left - $x) + abs($bottom - $y)}
  }]]
  puts [format "development base: cluster %d of %d spares near (%.1f, %.1f) um, within %.1f um" $cluster \
    [expr {[llength $members] - 1}] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $reach]]
}
check_placement -verbose

# Give the clock trunk a double-spacing rule on M4 to M7
# The trunk is taken as the clock nets whose loads are all clock buffers.
create_ndr -name trunk_spacing -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}}]
  if {[llength $loads] > 0 && [llength [lsearch -all -inline -not -glob $loads BUF*]] == 0} {
    $net setNonDefaultRule [$block findNonDefaultRule trunk_spacing]
    incr trunk
  }
}
puts "development base: [llength $tie_nets] clusters, $spares spares, $trunk trunk nets with the spacing rule"

# Write the copy and the tie nets for the route
set file [open $::env(ECO1_NETS) w]
foreach name $tie_nets {
  puts $file [list $name new]
}
close $file
write_db $::env(ECO1_NETLIST_ODB)
write_def $::env(ECO1_NETLIST_DEF)
