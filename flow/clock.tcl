# Clock tree

# Estimate clock wires on M5
# The platform's clock wire estimate (51 ohm/um) is for the lower layers, and the tree is routed from M4 up.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] legalize.tcl]
set block [ord::get_db_block]

# Find the SRAM clock gates
set ::sram_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getInst] isBlock]} {
      lappend ::sram_gates [list $inst $iterm]
    }
  }
}

# Move each SRAM clock gate beside its SRAM's clock pin
# The pins sit at the top of the SRAMs, facing the pin channel, and placement had left some gates in
# the wrong channel, 70 um from their pins.
foreach entry $::sram_gates {
  lassign $entry gate pin
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [[$pin getInst] getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - [[$gate getMaster] getWidth] - [ord::microns_to_dbu 0.5]}]
  } else {
    set x [expr {[$box xMax] + [ord::microns_to_dbu 0.5]}]
  }
  $gate setLocation $x [expr {$pin_y - [ord::microns_to_dbu 3.0]}]
  $gate setPlacementStatus PLACED
}

# Drive each SRAM clock pin from a buffer beside it
# The pin takes 25 fF, which left the gate's output at 320 ps of slew.
set master [[ord::get_db] findMaster $::env(CLOCK_BRANCH_BUFFER)]
foreach entry $::sram_gates {
  lassign $entry gate pin
  set gated [[$gate findITerm GCLK] getNet]
  set buffer [odb::dbInst_create $block $master "[$gate getName]_drive"]
  lassign [$gate getLocation] x y
  $buffer setLocation $x [expr {$y - [ord::microns_to_dbu 1.08]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "[$gated getName]_drive"]
  $net setSigType CLOCK
  $pin disconnect
  $pin connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $gated
}
detailed_placement

# Take the SRAM clock gates off the clock net
# The tree builder would put them on a macro tree of their own, which reached the far channels through
# 360 um of wire and set the whole tree's insertion delay at 550 ps. They get their own branch after
# the tree.
foreach entry $::sram_gates {
  [[lindex $entry 0] findITerm CLK] disconnect
}
puts "clock: [llength $::sram_gates] SRAM clock gates set beside their pins and taken off the tree"

# Take the ring clock's pins off its net, for a tree built by hand after this one
set ::ring_pins [[[$block findBTerm ring_clk] getNet] getITerms]
foreach iterm $::ring_pins {
  $iterm disconnect
}

