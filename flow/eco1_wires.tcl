# Wire shapes

# List the offsets of a wire's patch rectangles
# The decoder gives no rectangle to Tcl, so they are read from the wire's data, where a rectangle
# step (14) is followed by three operands.
proc patch_offsets {wire} {
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  return $offsets
}

# List a wire's segments, vias and patches
# The path iterator gives segments and vias but skips the router's patch rectangles, which the
# decoder places at its current point and layer.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        lappend shapes [list via $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set offsets [patch_offsets $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_POINT || $step == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$step == $odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets 0] x1 y1 x2 y2
      set offsets [lrange $offsets 1 end]
      lappend shapes [list box [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $shapes
}

# Name a wire's shapes by layer and via, in order
proc shape_names {wire} {
  return [lsort [lmap shape [wire_shapes $wire] {lreplace $shape 1 1 [[lindex $shape 1] getName]}]]
}

# Flatten shapes into layer rectangles, a via into its layer boxes
proc layer_boxes {shapes} {
  set boxes {}
  foreach shape $shapes {
    lassign $shape kind object x1 y1 x2 y2
    if {$kind eq "via"} {
      foreach box [$object getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {$x1 + [$box xMin]}] [expr {$y1 + [$box yMin]}] \
          [expr {$x1 + [$box xMax]}] [expr {$y1 + [$box yMax]}]]
      }
    } else {
      lappend boxes [list $object $x1 $y1 $x2 $y2]
    }
  }
  return $boxes
}

# Give a non-default rule's spacing on each layer where it is wider than the layer's own
proc rule_spacings {rule} {
  set spacings [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [expr {[$layer getType] eq "ROUTING" ? [$rule getLayerRule $layer] : "NULL"}]
    if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
      dict set spacings $layer [$layer_rule getSpacing]
    }
  }
  return $spacings
}
