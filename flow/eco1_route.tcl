# Route of the changed nets with every other wire held

# Load the edited design from its DEF
# The session reads the DEF, because routing sessions opened on a routed .odb have crashed.
set start [clock seconds]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO1_NETLIST_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source [file join [file dirname [info script]] eco1_wires.tcl]

# Read the changed nets
set listed [dict create]
set file [open $::env(ECO1_NETS)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 0} {
    continue
  }
  set net [$block findNet [lindex $line 0]]
  if {[llength $line] != 2 || $net eq "NULL"} {
    error "eco1 route: unknown net in $::env(ECO1_NETS): $line"
  }
  if {[$net getWire] ne "NULL" || [$net isSpecial]} {
    error "eco1 route: changed net [$net getName] is still wired"
  }
  dict set listed [$net getName] $net
}
close $file
puts "eco1 route: [dict size $listed] nets to route"

# Hold every other net as special wiring
# The detailed router moves neighbors and clock trunks whatever their wire type, but never touches a
# special net, so each held net's wires and vias become its special shapes.
set held 0
set shapes 0
set unrouted {}
set ruled {}
foreach net [$block getNets] {
  if {[dict exists $listed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    $net setSpecial
    continue
  }
  set net_shapes [wire_shapes $wire]
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ruled $net [$net getNonDefaultRule] $net_shapes
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape $net_shapes {
    lassign $shape kind object x1 y1 x2 y2
    if {$kind eq "via"} {
      odb::dbSBox_create $special $object $x1 $y1 NONE
    } else {
      odb::dbSBox_create $special $object $x1 $y1 $x2 $y2 NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco1 route: $held nets held, $shapes shapes"
if {[llength $unrouted] > 0} {
  error "eco1 route: [llength $unrouted] nets outside the list have no wires, for example [lrange $unrouted 0 4]"
}

# Keep the trunk's spacing rule
# A special net loses its non-default rule, so each trunk shape on a layer with wider spacing gets a
# blockage grown by the extra spacing. New wires then keep the rule's spacing from the trunk.
set blockages 0
foreach {net rule net_shapes} $ruled {
  set spacings [rule_spacings $rule]
  foreach box [layer_boxes $net_shapes] {
    lassign $box layer left bottom right top
    if {![dict exists $spacings $layer]} {
      continue
    }
    set margin [expr {[dict get $spacings $layer] - [$layer getSpacing]}]
    set blockage [odb::dbObstruction_create $block $layer [expr {$left - $margin}] [expr {$bottom - $margin}] \
      [expr {$right + $margin}] [expr {$top + $margin}]]
    $blockage setEffectiveWidth [expr {min($right - $left, $top - $bottom)}]
    incr blockages
  }
  $net setNonDefaultRule NULL
}
puts "eco1 route: [expr {[llength $ruled] / 3}] nets with a non-default rule, $blockages spacing blockages"

# Keep the route off the rule misses of an earlier round
# Each line of the keep-out file is a layer and a box in database units, written by the rule check.
set keepouts 0
if {[file readable $::env(ECO1_KEEPOUTS)]} {
  set file [open $::env(ECO1_KEEPOUTS)]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 0} {
      continue
    }
    if {[llength $line] != 5 || [$tech findLayer [lindex $line 0]] eq "NULL"} {
      error "eco1 route: bad keep-out line: $line"
    }
    odb::dbObstruction_create $block [$tech findLayer [lindex $line 0]] {*}[lrange $line 1 4]
    incr keepouts
  }
  close $file
}
puts "eco1 route: $keepouts keep-outs from earlier rule checks"

# Route the changed nets below M6
# M6 and up keep every wire, via and fill, so the new wires stay on M2 to M5.
set bottom $::env(MIN_ROUTING_LAYER)
set top $::env(ECO1_TOP_LAYER)
set_routing_layers -signal $bottom-$top -clock $bottom-$top
global_route -verbose
set drc $::env(ECO1_ROUTE_DRC)
file delete $drc
if {[catch {detailed_route -output_drc $drc \
    -droute_end_iter $::env(ECO1_ROUTE_ITERATIONS) -verbose 1} message]} {
  error "eco1 route: the router stopped ($message), and this stage never routes other nets instead"
}
set violations [detailed_route_num_drvs]

# Check that the changed nets and only they got wires
set routed 0
foreach net [$block getNets] {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getWire] ne "NULL" && ![dict exists $listed [$net getName]]} {
    error "eco1 route: held net [$net getName] was routed"
  } elseif {[$net getWire] eq "NULL" && [dict exists $listed [$net getName]] && $pins > 1} {
    error "eco1 route: changed net [$net getName] was not routed"
  } elseif {[$net getWire] ne "NULL"} {
    incr routed
  }
}

# Write the new wires, one decoder step a line
set steps [dict create]
foreach step {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set steps [set odb::dbWireDecoder_$step] $step
}
set file [open $::env(ECO1_WIRES) w]
set decoder [odb::dbWireDecoder]
dict for {name net} $listed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  puts $file [list net $name]
  set offsets [patch_offsets $wire]
  $decoder begin $wire
  while 1 {
    set step [dict get $steps [$decoder next]]
    switch -- $step {
      PATH {
        puts $file "path [[$decoder getLayer] getName] [$decoder getWireType]"
      }
      JUNCTION {
        puts $file "junction [$decoder getJunctionValue] [$decoder getWireType]"
      }
      SHORT {
        puts $file "short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
      }
      POINT {
        puts $file "point [$decoder getJunctionId] [$decoder getPoint]"
      }
      POINT_EXT {
        puts $file "point [$decoder getJunctionId] [$decoder getPoint_ext]"
      }
      VIA {
        puts $file "via [$decoder getJunctionId] [[$decoder getVia] getName]"
      }
      TECH_VIA {
        puts $file "tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]"
      }
      RECT {
        puts $file "rectangle [lindex $offsets 0]"
        set offsets [lrange $offsets 1 end]
      }
      ITERM {
        set iterm [$decoder getITerm]
        puts $file [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      BTERM {
        puts $file [list bterm [[$decoder getBTerm] getName]]
      }
      END_DECODE {
        puts $file [list shapes [shape_names $wire]]
        break
      }
      default {
        error "eco1 route: $name has a wire step $step, which the splice does not copy"
      }
    }
  }
}
close $file

# Report
set file [open $::env(ECO1_ROUTE_REPORT) w]
puts $file "nets_listed [dict size $listed]"
puts $file "nets_routed $routed"
puts $file "nets_held $held"
puts $file "spacing_blockages $blockages"
puts $file "violations $violations"
puts $file "seconds [expr {[clock seconds] - $start}]"
close $file
puts "eco1 route: $routed nets routed, $violations violations, [expr {[clock seconds] - $start}] s"
puts "FIGURE eco1_route_violations $violations"
if {$violations > 0} {
  error "eco1 route: $violations violations remain, see $drc"
}
