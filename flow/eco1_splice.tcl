# Splice of the new wires into the edited design

read_db $::env(ECO1_NETLIST_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source [file join [file dirname [info script]] eco1_wires.tcl]

# Rebuild each net's wire from the routing session's steps
# Junction numbers count from the start of the source wire, so each is mapped to the number that the
# encoder gives the same point here. Each rebuilt wire must give exactly the routed shapes.
set encoder [odb::dbWireEncoder]
set nets 0
set steps 0
set net ""
set file [open $::env(ECO1_WIRES)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 0} {
    continue
  }
  set arguments [lrange $line 1 end]
  if {[lindex $line 0] eq "shapes"} {
    $encoder end
    if {[shape_names [$net getWire]] ne [lindex $line 1]} {
      error "eco1 splice: the rebuilt wire of [$net getName] differs from the routed one"
    }
    set net ""
    continue
  }
  if {[lindex $line 0] eq "net"} {
    if {$net ne ""} {
      error "eco1 splice: the wire of [$net getName] has no shape list"
    }
    set net [$block findNet [lindex $arguments 0]]
    if {$net eq "NULL"} {
      error "eco1 splice: no net [lindex $arguments 0] in the edited design"
    }
    if {[$net getWire] ne "NULL"} {
      error "eco1 splice: [$net getName] is wired already"
    }
    $encoder begin [odb::dbWire_create $net]
    set junctions [dict create]
    incr nets
    continue
  }
  if {$net eq ""} {
    error "eco1 splice: a wire step before its net: $line"
  }
  switch -- [lindex $line 0] {
    path {
      lassign $arguments layer type
      $encoder newPath [$tech findLayer $layer] $type
    }
    junction {
      lassign $arguments junction type
      $encoder newPath [dict get $junctions $junction] $type
    }
    short {
      lassign $arguments junction layer type
      $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type
    }
    point {
      lassign $arguments junction x y extension
      if {$extension eq ""} {
        dict set junctions $junction [$encoder addPoint $x $y]
      } else {
        dict set junctions $junction [$encoder addPoint $x $y $extension]
      }
    }
    via {
      lassign $arguments junction name
      set via [$block findVia $name]
      if {$via eq "NULL"} {
        error "eco1 splice: no via $name in the edited design"
      }
      dict set junctions $junction [$encoder addVia $via]
    }
    tech_via {
      lassign $arguments junction name
      dict set junctions $junction [$encoder addTechVia [$tech findVia $name]]
    }
    rectangle {
      $encoder addRect {*}$arguments
    }
    iterm {
      lassign $arguments inst pin
      $encoder addITerm [[$block findInst $inst] findITerm $pin]
    }
    bterm {
      $encoder addBTerm [$block findBTerm [lindex $arguments 0]]
    }
    default {
      error "eco1 splice: unknown wire step: $line"
    }
  }
  incr steps
}
close $file
if {$net ne ""} {
  error "eco1 splice: the wire of [$net getName] has no shape list"
}
puts "eco1 splice: $nets wires rebuilt from $steps steps"

write_db $::env(ECO1_OUT_ODB)
