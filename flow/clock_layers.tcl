# Clock wire length by layer

set odb $::env(LAYERS_ODB)
read_db $odb
set block [ord::get_db_block]
puts "clock_layers: database $odb"

# Sum each clock net's routed segments by layer
# A trunk net drives only clock buffers and clock gates; a leaf net reaches registers or SRAMs.
set layers {M1 M2 M3 M4 M5 M6 M7}
set length [dict create]
set counted [dict create trunk 0 leaf 0]
set ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set kind trunk
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set kind leaf
      break
    }
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ruled
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock_layers: clock net [$net getName] has no routed wire"
  }
  dict incr counted $kind
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode == 0} {
      set last ""
    } elseif {$opcode in {4 5}} {
      set point [lrange [$decoder getPoint] 0 1]
      set layer [[$decoder getLayer] getName]
      if {$last ne "" && [lindex $last 2] eq $layer} {
        set run [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict set length $kind $layer [expr {[dict exists $length $kind $layer] ? [dict get $length $kind $layer] + $run : $run}]
      }
      set last [list {*}$point $layer]
    } elseif {$opcode in {6 7}} {
      set last [list {*}[lrange $last 0 1] [[$decoder getLayer] getName]]
    }
  }
}

# Report each kind's length on each layer in um
foreach kind {trunk leaf} {
  set total 0.0
  set line ""
  foreach layer $layers {
    set um [expr {[dict exists $length $kind $layer] ? [ord::dbu_to_microns [dict get $length $kind $layer]] : 0.0}]
    set total [expr {$total + $um}]
    append line [format " %s %.0f" $layer $um]
  }
  puts [format "clock_layers: %-5s %3d nets,%s, total %.0f um" $kind [dict get $counted $kind] $line $total]
}
puts "clock_layers: $ruled clock nets carry a non-default rule"
