# ECO 1 layout picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco1_wires.tcl]

# Read the changed nets
set listed [dict create]
set file [open $::env(ECO1_NETS)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set listed [lindex $line 0] [lindex $line 1]
  }
}
close $file

# Frame the cells on the new nets, and list every changed net's wires
# The joined nets run across the block, so the frame holds the new gates and the registers that they
# drive or read, and the joined nets' wires are cut at its edge.
set shapes {}
set cells [dict create]
set frame {}
dict for {name reason} $listed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind object x1 y1 x2 y2
    if {$kind eq "via"} {
      set box [$object getBBox]
      set layer [[$object getBottomLayer] getName]
      lassign [list [expr {$x1 + [$box xMin]}] [expr {$y1 + [$box yMin]}] [expr {$x1 + [$box xMax]}] \
        [expr {$y1 + [$box yMax]}]] x1 y1 x2 y2
      lappend shapes [list via$layer $x1 $y1 $x2 $y2]
    } else {
      lappend shapes [list [$object getName] $x1 $y1 $x2 $y2]
    }
  }
  foreach iterm [$net getITerms] {
    dict set cells [[$iterm getInst] getName] 1
    if {$reason eq "new"} {
      set box [[$iterm getInst] getBBox]
      lappend frame [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set margin [ord::microns_to_dbu 3.0]
set left [expr {[tcl::mathfunc::min {*}[lmap box $frame {lindex $box 0}]] - $margin}]
set bottom [expr {[tcl::mathfunc::min {*}[lmap box $frame {lindex $box 1}]] - $margin}]
set right [expr {[tcl::mathfunc::max {*}[lmap box $frame {lindex $box 2}]] + $margin}]
set top [expr {[tcl::mathfunc::max {*}[lmap box $frame {lindex $box 3}]] + $margin}]

# List the cells in the frame, marking the spares and the cells on changed nets
set boxes [open $::env(PICTURE_BOXES) w]
puts $boxes [list frame frame $left $bottom $right $top]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $cells [$inst getName]]} {
    set kind [expr {[string match spare_* [$inst getName]] ? "used_spare" : "joined_cell"}]
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} {
    set kind fill
  } else {
    set kind cell
  }
  puts $boxes [list $kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach shape $shapes {
  lassign $shape layer x1 y1 x2 y2
  if {$x2 < $left || $x1 > $right || $y2 < $bottom || $y1 > $top} {
    continue
  }
  puts $boxes [list $layer wire [expr {max($x1, $left)}] [expr {max($y1, $bottom)}] [expr {min($x2, $right)}] \
    [expr {min($y2, $top)}]]
}
close $boxes
puts "eco1 picture: [llength $shapes] shapes of [dict size $listed] nets, framed in\
  [format "%.1f x %.1f um" [ord::dbu_to_microns [expr {$right - $left}]] [ord::dbu_to_microns [expr {$top - $bottom}]]]"
