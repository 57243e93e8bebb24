# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]

# Cells of one cluster, all RVT
# No flop: a dont_touch flop stops the tree builder, and clocking one later would change the frozen
# tree and the scan chains.
set mix {INVx2 3 BUFx2 1 NAND2x1 2 NOR2x1 2 NAND3x1 1 NOR3x1 1 AOI22x1 1 OAI22x1 1 AO22x1 2 OA22x2 1}
set ::spare_tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set ::spare_masters {}
dict for {kind count} $mix {
  set master [$db findMaster ${kind}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spares: no cell ${kind}_ASAP7_75t_R in the libraries"
  }
  for {set n 0} {$n < $count} {incr n} {
    lappend ::spare_masters [list $kind $n $master]
  }
}

# Distance from any point of the standard-cell area to the nearest cluster, in um
# The grid is laid for 35 um, so that legalization can move a cluster by some um and every point still
# lies within the 40 um that the floorplan check holds.
set reach 35.0

# Group the rows by span
# Rows exist only outside the SRAMs and their halos, so they are the standard-cell area: one region
# across the south half and one up each SRAM pin channel. The flow sources this file inside a proc, so
# the variables that the procs below share are global.
set ::spare_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_spans "[$box xMin] [$box xMax]" $row
}
set regions {}
dict for {span rows} $::spare_spans {
  set rows [lsort -integer -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
  }}} $rows]
  dict set ::spare_spans $span $rows
  set bottom [[[lindex $rows 0] getBBox] yMin]
  set top [[[lindex $rows 0] getBBox] yMax]
  foreach row [lrange $rows 1 end] {
    set box [$row getBBox]
    if {[$box yMin] != $top} {
      lappend regions [list {*}$span $bottom $top]
      set bottom [$box yMin]
    }
    set top [$box yMax]
  }
  lappend regions [list {*}$span $bottom $top]
}

# Return the point of a row nearest to a point, in dbu, with the row's span and index
proc spare_row_point {x y} {
  global spare_spans
  set best ""
  dict for {span rows} $spare_spans {
    set index 0
    foreach row $rows {
      set box [$row getBBox]
      set row_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
      set row_y [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
      set distance [expr {hypot($x - $row_x, $y - $row_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row_x $row_y $span $index]
      }
      incr index
    }
  }
  return [lrange $best 1 end]
}

# Return the centroid of the standard cells whose names match a pattern, in dbu
proc spare_centroid {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] || ![regexp $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "spares: no cell matches $pattern"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count]
}

# Lay out the coverage grid of each region
# Each region gets the fewest grid points whose cells are no farther than the reach from corner to center.
set targets {}
set grid_index 0
set channel_index 0
foreach region [lsort -integer -index 2 $regions] {
  lassign $region x1 x2 y1 y2
  set width [ord::dbu_to_microns [expr {$x2 - $x1}]]
  set height [ord::dbu_to_microns [expr {$y2 - $y1}]]
  set best ""
  for {set ny 1} {$ny <= int(ceil($height / $reach)) + 1} {incr ny} {
    set half_height [expr {$height / (2.0 * $ny)}]
    if {$half_height >= $reach} {
      continue
    }
    set nx [expr {int(ceil($width / (2.0 * sqrt($reach ** 2 - $half_height ** 2))))}]
    if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
      set best [list $nx $ny]
    }
  }
  lassign $best nx ny
  set kind [expr {$y1 == [[$block getCoreArea] yMin] ? "grid" : "channel"}]
  puts [format "spares: region %.2f to %.2f by %.2f to %.2f um, %d by %d clusters" [ord::dbu_to_microns $x1] \
    [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $y2] $nx $ny]
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      set x [expr {round($x1 + ($x2 - $x1) * ($i + 0.5) / $nx)}]
      set y [expr {round($y1 + ($y2 - $y1) * ($j + 0.5) / $ny)}]
      if {$kind eq "grid"} {
        lappend targets [list grid$grid_index $x $y "grid"]
        incr grid_index
      } else {
        lappend targets [list channel$channel_index $x $y "SRAM pin channel"]
        incr channel_index
      }
    }
  }
}

# Add clusters where changes are likeliest
# The units are found by the names of their registers, since flat synthesis names gates by number.
# The select and output logic gets three clusters, side by side about its centroid.
set units [list select {^u_select\.} 3 config {^u_config\.} 1 sequencer {^u_sequencer\.} 1]
set hypotheses {}
foreach inst [$block getInsts] {
  if {[regexp {^g_hyp\\?\[(\d+)\\?\]\.u_homog\.} [$inst getName] -> hypothesis]} {
    lappend hypotheses $hypothesis
  }
}
foreach hypothesis [lsort -integer -unique $hypotheses] {
  lappend units homog$hypothesis [format {^g_hyp\\?\[%d\\?\]\.u_homog\.} $hypothesis] 1
}
set cluster_pitch [ord::microns_to_dbu 6.0]
foreach {unit pattern count} $units {
  lassign [spare_centroid $pattern] x y cells
  puts [format "spares: %s centroid %.2f %.2f um over %d cells" $unit [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] $cells]
  for {set k 0} {$k < $count} {incr k} {
    set name [expr {$count > 1 ? "$unit$k" : $unit}]
    lappend targets [list $name [expr {round($x + ($k - ($count - 1) / 2.0) * $cluster_pitch)}] $y $unit]
  }
}

# Build one cluster about a point of a row
# The cells stand in four rows of four around the point, on the rows of its region, and the flow's
# detailed placement legalizes them. Every input is tied low and every output is left open.
proc spare_cluster {name x y span index} {
  global spare_masters spare_tie_master spare_spans
  set block [ord::get_db_block]
  set rows [dict get $spare_spans $span]
  set first [expr {min(max($index - 2, 0), [llength $rows] - 4)}]
  set site [[lindex $rows 0] getSpacing]

  # Create the tie cell and its net
  set tie [odb::dbInst_create $block $spare_tie_master spare_${name}_tie]
  set net [odb::dbNet_create $block spare_${name}_tie_net]
  foreach iterm [$tie getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      $iterm connect $net
    }
  }

  # Create the gates and tie their inputs
  set cells {}
  foreach entry $spare_masters {
    lassign $entry kind n master
    set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$n]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    lappend cells $inst
  }
  lappend cells $tie

  # Place them four to a row
  for {set row_index 0} {$row_index < 4} {incr row_index} {
    set row [lindex $rows [expr {$first + $row_index}]]
    set box [$row getBBox]
    set group [lrange $cells [expr {4 * $row_index}] [expr {4 * $row_index + 3}]]
    set width 0
    foreach inst $group {
      incr width [[$inst getMaster] getWidth]
    }
    set cell_x [expr {$x - $width / 2}]
    set cell_x [expr {[$box xMin] + ($cell_x - [$box xMin]) / $site * $site}]
    set cell_x [expr {min(max($cell_x, [$box xMin]), [$box xMax] - $width)}]
    foreach inst $group {
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x [$box yMin]
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
    }
  }
  return [list $cells $net]
}

# Build every cluster on the row point nearest its target
set spares {}
set tie_nets {}
set centers {}
foreach target $targets {
  lassign $target name x y purpose
  lassign [spare_row_point $x $y] x y span index
  lassign [spare_cluster $name $x $y $span $index] cells net
  lappend spares {*}$cells
  lappend tie_nets $net
  lappend centers [list $x $y]
  puts [format "spares: cluster %-10s at %7.2f %7.2f um, %s" $name [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] $purpose]
}

# Connect their supply pins, then hold them
# Global connection and every repair skip a dont_touch cell, so the supplies are connected first.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
if {[llength [get_libs -quiet *]] > 0} {
  set_dont_touch [get_cells spare_*]
  set_dont_touch [get_nets spare_*_tie_net]
}

# Report the count and the area
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
      && ![string match spare_* [$inst getName]]} {
    incr cells
  }
}
set area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts "spares: each cluster holds $mix and TIELOx1 1, all RVT"
puts [format "spares: %d clusters, %d cells (%.2f%% of %d other standard cells), %.2f um2" [llength $targets] \
  [llength $spares] [expr {100.0 * [llength $spares] / $cells}] $cells $area]

# Sample each region every 5 um for its nearest cluster
set step [ord::microns_to_dbu 5.0]
set worst 0.0
foreach region $regions {
  lassign $region x1 x2 y1 y2
  for {set x $x1} {$x <= $x2} {incr x $step} {
    for {set y $y1} {$y <= $y2} {incr y $step} {
      set nearest Inf
      foreach center $centers {
        set nearest [expr {min($nearest, hypot($x - [lindex $center 0], $y - [lindex $center 1]))}]
      }
      set worst [expr {max($worst, $nearest)}]
    }
  }
}
puts [format "spares: every sampled point within %.1f um of a cluster's target (grid laid for %.1f um)" \
  [ord::dbu_to_microns [expr {round($worst)}]] $reach]
