# Power grid via mending

# Return the cut boxes of a V8 via, or nothing for another via
proc pdn_v8_cuts {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL" || ![$via hasParams]} {
    return {}
  }
  set params [$via getViaParams]
  if {[[$params getCutLayer] getName] ne "V8"} {
    return {}
  }
  set cut_width [$params getXCutSize]
  set cut_height [$params getYCutSize]
  set columns [$params getNumCutCols]
  set rows [$params getNumCutRows]
  set pitch_x [expr {$cut_width + [$params getXCutSpacing]}]
  set pitch_y [expr {$cut_height + [$params getYCutSpacing]}]
  lassign [$sbox getViaXY] x y
  set left [expr {$x - ($columns * $pitch_x - $pitch_x + $cut_width) / 2}]
  set bottom [expr {$y - ($rows * $pitch_y - $pitch_y + $cut_height) / 2}]
  set cuts {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x0 [expr {$left + $column * $pitch_x}]
      set y0 [expr {$bottom + $row * $pitch_y}]
      lappend cuts [list $x0 $y0 [expr {$x0 + $cut_width}] [expr {$y0 + $cut_height}]]
    }
  }
  return $cuts
}

# Remove the M8 grid's vias that clash with a stack's V8 cut
# Near an SRAM halo the M8 straps and the rails under them end a few nm apart, so a rail's M2 to M9
# stack and the M8 grid's via land on one M9 strap with cuts 13 nm apart, where V8 needs 57 nm (26 vias
# on the first rebuilt floorplan). The stack's own V8 cut still joins the strap there, since its M8
# landing lies inside the strap. The M8 grid's vias are told apart by their 0.114 um cut pitch.
set spacing 57
set mesh_pitch 114
set removed 0
foreach net {VDD VSS} {
  set stack_cuts [dict create]
  set mesh_vias {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set cuts [pdn_v8_cuts $sbox]
      if {$cuts eq ""} {
        continue
      }
      set params [[$sbox getBlockVia] getViaParams]
      if {[$params getYCutSize] + [$params getYCutSpacing] == $mesh_pitch} {
        lappend mesh_vias [list $sbox $cuts]
      } else {
        foreach cut $cuts {
          dict lappend stack_cuts [expr {[lindex $cut 1] / 1000}] $cut
        }
      }
    }
  }
  foreach entry $mesh_vias {
    lassign $entry sbox cuts
    set clash 0
    foreach cut $cuts {
      lassign $cut ax0 ay0 ax1 ay1
      set bin [expr {$ay0 / 1000}]
      foreach key [list [expr {$bin - 1}] $bin [expr {$bin + 1}]] {
        if {![dict exists $stack_cuts $key]} {
          continue
        }
        foreach other [dict get $stack_cuts $key] {
          if {$other eq $cut} {
            continue
          }
          lassign $other bx0 by0 bx1 by1
          set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
          set gap_y [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
          if {$gap_x * $gap_x + $gap_y * $gap_y < $spacing * $spacing} {
            set clash 1
          }
        }
      }
    }
    if {$clash} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
puts "pdn: removed $removed M8 to M9 vias that clash with a stack's V8 cut"
