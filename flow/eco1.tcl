# ECO 1 netlist edit

read_db $::env(ECO1_BASE_ODB)
set block [ord::get_db_block]

# Register names
# The sequencer's threshold register, which the homogeneity units copy, and which changes only while
# the engine clock is stopped
set threshold_flop {u_sequencer.threshold\[%d\]$_SDFFE_PP0P_}
set winner_flop {u_select.winner_value\[%d\]$_DFF_P_}
set hypothesis_value_flop {u_select.value_delay\[%d\]$_DFF_P_}
set channel_flop {g_hyp\[4\].u_recon_center.channel\[%d\]$_DFF_P_}

# value_delay is [6:0][4:0][9:0], so value_delay[6][4][i] is bit 340 + i
set hypothesis_value_base [expr {6 * 5 * 10 + 4 * 10}]

proc find_flop {pattern index} {
  set name [format $pattern $index]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the register that drives a register's D through buffers and inverters
proc previous_register {inst} {
  set net [pin_net $inst D]
  while 1 {
    set source [driver $net]
    if {$source eq ""} {
      error "eco1: [$inst getName]/D has no driver"
    }
    set cell [$source getInst]
    if {[[$cell getMaster] isSequential]} {
      return $cell
    }
    set inputs [lmap iterm [$cell getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} {
      error "eco1: [$inst getName]/D comes from gate [$cell getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
}

proc center {boxes} {
  set x 0
  set y 0
  foreach box $boxes {
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}]]
}

# Confirm that the value registers delay hypothesis 4's center channel
# The seventh register back from value_delay bit 340 + i must be bit i of that channel.
for {set bit 0} {$bit < 10} {incr bit} {
  set register [find_flop $hypothesis_value_flop [expr {$hypothesis_value_base + $bit}]]
  for {set stage 0} {$stage < 7} {incr stage} {
    set register [previous_register $register]
  }
  if {[$register getName] ne [format $channel_flop $bit]} {
    error "eco1: value bit $bit comes from [$register getName], not [format $channel_flop $bit]"
  }
}
puts "eco1: value_delay bits $hypothesis_value_base to [expr {$hypothesis_value_base + 9}] carry hypothesis 4's center channel"

# List the free spares by kind
# A spare is free while its output is open and every input is on a net driven by a tie cell.
set kinds {
  INVx2_ASAP7_75t_R inverter
  NOR3x1_ASAP7_75t_R nor3
  NAND3x1_ASAP7_75t_R nand3
  AO22x1_ASAP7_75t_R ao22
  OA22x2_ASAP7_75t_R oa22
}
set free [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match spare_* [$inst getName]] || ![dict exists $kinds $master]} {
    continue
  }
  set usable 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    } elseif {[$iterm isOutputSignal]} {
      set usable [expr {$usable && ($net eq "NULL" || [llength [$net getITerms]] == 1)}]
    } else {
      set tie [expr {$net eq "NULL" ? "" : [driver $net]}]
      set usable [expr {$usable && $tie ne "" && [string match TIELO* [[[$tie getInst] getMaster] getName]]}]
    }
  }
  if {$usable} {
    dict lappend free [dict get $kinds $master] $inst
  }
}
foreach kind [lsort -unique [dict values $kinds]] {
  puts "eco1: [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}] free $kind spares"
}

# Take the nearest free spare of the given kinds
proc take_spare {kinds point} {
  global free
  set best ""
  foreach kind $kinds {
    if {![dict exists $free $kind]} {
      continue
    }
    foreach inst [dict get $free $kind] {
      lassign [center [list [$inst getBBox]]] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_kind $kind
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no free spare of kind [join $kinds { or }]"
  }
  dict set free $best_kind [lsearch -all -inline -not -exact [dict get $free $best_kind] $best]
  puts [format "eco1: take %s %s, %.1f um from its pins" $best_kind [$best getName] \
    [ord::dbu_to_microns $best_distance]]
  return [list $best $best_kind]
}

# Move a pin onto a net
# Spares and their tie nets are dont_touch, which odb refuses to rewire, so the flags are lifted for
# the edit and set again.
set changed [dict create]
set connections {}
proc connect {inst pin net reason} {
  global changed connections
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set objects [list $inst $net]
  if {$old ne "NULL"} {
    lappend objects $old
  }
  set flags [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    set tie [driver $old]
    if {$tie ne "" && [string match TIELO* [[[$tie getInst] getMaster] getName]]} {
      dict set changed [$old getName] opened
    }
  }
  $iterm connect $net
  foreach object $objects flag $flags {
    $object setDoNotTouch $flag
  }
  if {![dict exists $changed [$net getName]]} {
    dict set changed [$net getName] $reason
  }
  set line [list [$inst getName]/$pin [$net getName] [expr {$old eq "NULL" ? "-" : [$old getName]}]]
  lappend connections $line
  puts "eco1: connect [$inst getName]/$pin to [$net getName][expr {$old eq "NULL" ? "" : ", off [$old getName]"}]"
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco1: net $name exists already"
  }
  return $net
}

# Decode the full threshold
# Each NOR3 is high when its three threshold bits are set, as the registers give only QN.
set groups {}
for {set group 0} {$group < 3} {incr group} {
  set inputs {}
  for {set bit [expr {3 * $group}]} {$bit < 3 * $group + 3} {incr bit} {
    lappend inputs [[find_flop $threshold_flop $bit] findITerm QN]
  }
  lassign [take_spare nor3 [center [lmap iterm $inputs {$iterm getBBox}]]] gate
  foreach pin {A B C} iterm $inputs {
    connect $gate $pin [$iterm getNet] joined
  }
  connect $gate Y [new_net eco1_threshold_group_$group] new
  lappend groups $gate
}

lassign [take_spare nand3 [center [lmap gate $groups {$gate getBBox}]]] full_low
foreach pin {A B C} gate $groups {
  connect $full_low $pin [pin_net $gate Y] joined
}
set full_low_net [new_net eco1_threshold_full_n]
connect $full_low Y $full_low_net new

lassign [take_spare inverter [center [list [$full_low getBBox]]]] full_high
connect $full_high A $full_low_net joined
set full_high_net [new_net eco1_threshold_full]
connect $full_high Y $full_high_net new

# Drive the selects' low-active input from an inverter of its own
# Driven by the NAND3x1 itself, the ten select inputs across three clusters had 323.4 ps of slew at SS
# against the limit of 320.
set winner_pins [lmap bit {0 1 2 3 4 5 6 7 8 9} {[[find_flop $winner_flop $bit] findITerm D] getBBox}]
lassign [take_spare inverter [center $winner_pins]] select_low
connect $select_low A $full_high_net joined
set full_low_net [new_net eco1_threshold_full_n_select]
connect $select_low Y $full_low_net new

# Select the non-directional value when the threshold is full
# D = AO22(full, value, full_n, old D), or OA22(full, old D, full_n, value), which gives the same.
for {set bit 0} {$bit < 10} {incr bit} {
  set winner [find_flop $winner_flop $bit]
  set source [find_flop $hypothesis_value_flop [expr {$hypothesis_value_base + $bit}]]
  set old_net [pin_net $winner D]
  set boxes [list [[$winner findITerm D] getBBox] [[$source findITerm QN] getBBox]]
  if {[driver $old_net] ne ""} {
    lappend boxes [[driver $old_net] getBBox]
  }
  lassign [take_spare {ao22 oa22} [center $boxes]] select kind

  lassign [take_spare inverter [center [list [[$source findITerm QN] getBBox] [$select getBBox]]]] inverter
  connect $inverter A [pin_net $source QN] joined
  set value_net [new_net eco1_hypothesis_value_$bit]
  connect $inverter Y $value_net new

  if {$kind eq "ao22"} {
    set inputs [list A1 $full_high_net A2 $value_net B1 $full_low_net B2 $old_net]
  } else {
    set inputs [list A1 $full_high_net A2 $old_net B1 $full_low_net B2 $value_net]
  }
  foreach {pin net} $inputs {
    connect $select $pin $net joined
  }
  set select_net [new_net eco1_winner_value_$bit]
  connect $select Y $select_net new
  connect $winner D $select_net new
}

# Stop on a changed net that reaches M6 in the base
# Its wire is routed again below M6, which would take its upper shapes away.
source [file join [file dirname [info script]] eco1_wires.tcl]
set upper_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  foreach shape [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}] {
    lassign $shape kind object
    set layer [expr {$kind eq "via" ? [$object getTopLayer] : $object}]
    if {[$layer getRoutingLevel] >= $upper_level} {
      error "eco1: changed net $name has wires on [$layer getName], which a route below M6 would remove"
    }
  }
}

# Open the wires of the changed nets and list them
set listing [open $::env(ECO1_NETS) w]
set counts [dict create new 0 joined 0 opened 0]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $listing [list $name [dict get $changed $name]]
  dict incr counts [dict get $changed $name]
}
close $listing
set file [open $::env(ECO1_CONNECTIONS) w]
puts $file [join $connections \n]
close $file
puts "eco1: [llength $connections] connections, [dict size $changed] nets changed\
  ([dict get $counts new] new, [dict get $counts joined] joined, [dict get $counts opened] tie nets opened)"
puts "FIGURE eco1_nets_changed [dict size $changed]"

# Write the edited design for the routing session
write_db $::env(ECO1_NETLIST_ODB)
write_def $::env(ECO1_NETLIST_DEF)
