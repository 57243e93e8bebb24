# Flat timing of three abutted instances

set script [file normalize [info script]]
cd [file dirname [file dirname $script]]
source tests/corner_liberty.tcl

set netlist [expr {[info exists ::env(ABUTTED_NETLIST)] ? $::env(ABUTTED_NETLIST) : "build/flow/results/6_final.v"}]
set spef [expr {[info exists ::env(ABUTTED_SPEF)] ? $::env(ABUTTED_SPEF) : "[file rootname $netlist].spef"}]
set out [expr {[info exists ::env(ABUTTED_OUT)] ? $::env(ABUTTED_OUT) : "build/checks/abutted"}]
set row_file $out/tamworth_rms_row.v
set limit [expr {[info exists ::env(ABUTTED_LIMIT_PS)] ? $::env(ABUTTED_LIMIT_PS) : 0}]
set threads [expr {[info exists ::env(ABUTTED_THREADS)] ? $::env(ABUTTED_THREADS) : 4}]

# ABUTTED_SPEF_MAX names a copy of the parasitics with every coupling capacitor doubled. The late paths
# then read it and the early ones read the parasitics without coupling, which bounds crosstalk.
set spef_max [expr {[info exists ::env(ABUTTED_SPEF_MAX)] ? $::env(ABUTTED_SPEF_MAX) : ""}]
if {$spef_max eq ""} {
  set seams_files [dict create all $out/seams.spef]
  set coupling_factors [dict create all 1.0]
} else {
  set seams_files [dict create min $out/seams_min.spef max $out/seams_max.spef]
  set coupling_factors [dict create min 0.0 max 2.0]
}
set instances {west middle east}
set stage [expr {[info exists ::env(ABUTTED_CORNER)] ? $::env(ABUTTED_CORNER) : "row"}]

# Stop with a failure that names the cause
proc give_up {message} {
  global stage
  puts "abutted_timing: $stage: $message"
  puts "abutted_timing: $stage FAIL"
  exit 1
}

# Return the Verilog range of a port, empty for one bit
proc range {name} {
  global widths
  set width [dict get $widths $name]
  return [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
}

# Return the parasitics of the block's port nets, keyed by port, with every name resolved
proc port_parasitics {file ports} {
  set names {}
  set found {}
  set units {}
  set section ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\*[TCRL]_UNIT } $line]} {
      lappend units $line
    } elseif {$line eq "*NAME_MAP"} {
      set section map
    } elseif {[string range $line 0 6] eq "*D_NET "} {
      set section net
      set net_lines [list $line]
    } elseif {$section eq "map"} {
      if {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
        dict set names $index $name
      } elseif {$line ne ""} {
        set section ""
      }
    } elseif {$section eq "net" && $line eq "*END"} {
      set section ""
      if {[lsearch -glob $net_lines {\*P *}] < 0} {
        continue
      }
      set net [parse_net $names $net_lines]
      foreach port [dict get $net ports] {
        if {$port in $ports} {
          dict set found $port $net
        }
      }
    } elseif {$section eq "net"} {
      lappend net_lines $line
    }
  }
  close $channel
  return [list $units $found]
}

# Return a name with its name-map index replaced
proc resolve {names token} {
  if {[regexp {^(\*\d+)(:.*)?$} $token -> index rest]} {
    if {![dict exists $names $index]} {
      error "SPEF name $index is not in the name map"
    }
    return "[dict get $names $index]$rest"
  }
  return $token
}

# Split one D_NET into its name, ports, pins, capacitors and resistors
# A coupling capacitor is kept whole on this net's node, since the neighbor net is not stitched, and
# marked so that it can be scaled.
proc parse_net {names lines} {
  set net [dict create name [resolve $names [lindex [lindex $lines 0] 1]] ports {} pins {} caps {} resistors {}]
  set part ""
  foreach line [lrange $lines 1 end] {
    if {$line in {*CONN *CAP *RES *INDUC}} {
      set part $line
      continue
    }
    set fields [split [regsub -all {\s+} $line " "] " "]
    switch -- $part {
      *CONN {
        set name [resolve $names [lindex $fields 1]]
        if {[lindex $fields 0] eq "*P"} {
          dict lappend net ports $name
        } else {
          dict lappend net pins [list $name [lindex $fields 2]]
        }
      }
      *CAP {
        dict lappend net caps [list [resolve $names [lindex $fields 1]] [lindex $fields end] [expr {[llength $fields] == 4}]]
      }
      *RES {
        dict lappend net resistors [list [resolve $names [lindex $fields 1]] [resolve $names [lindex $fields 2]] [lindex $fields 3]]
      }
    }
  }
  return $net
}

# Return one node of a block's port net as a node of the row's net
proc row_node {node net port instance row_net numbers} {
  upvar $numbers number
  if {$node eq $port} {
    return "$row_net:1"
  }
  if {[string first "[dict get $net name]:" $node] == 0} {
    if {![dict exists $number $instance,$node]} {
      dict set number $instance,$node [expr {[dict size $number] + 2}]
    }
    return "$row_net:[dict get $number $instance,$node]"
  }
  return "u_$instance/$node"
}

# Write the row, then time setup at SS and hold at FF, each in a session of its own
# OpenSTA times nothing after a second link_design, so the block is linked alone only here.
if {$stage eq "row"} {
  foreach name {PIXEL_PERIOD CROSSING_DELAY} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
      give_up "$name gives no figure in ps (tests/own_checks.sh sets it from the grade)"
    }
  }
  puts "abutted_timing: pixel clock period $::env(PIXEL_PERIOD) ps, crossings bound at $::env(CROSSING_DELAY) ps"
  if {$spef_max ne "" && ![file readable $spef_max]} {
    give_up "cannot read the doubled parasitics $spef_max"
  }
  if {![file readable $netlist]} {
    give_up "cannot read the netlist $netlist"
  }
  if {[catch {read_corner_liberty SS} message]} {
    give_up $message
  }
  read_verilog $netlist
  if {![link_design tamworth_rms]} {
    give_up "cannot link tamworth_rms from $netlist"
  }
  puts "abutted_timing: block netlist $netlist"
  set clock_loads [llength [get_pins -of_objects [get_nets clk]]]

  # List the block's ports with their widths
  set widths {}
  set directions {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set bit 0
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    dict set directions $name [get_property $port direction]
    if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
      dict set widths $name [expr {$bit + 1}]
    }
  }

  # Join west, middle and east pin to pin, and tie the outer halo inputs low
  # Each instance takes its clocks through a buffer of its own, whose delay sets that instance's offset.
  set neighbor_west {west "" middle west east middle}
  set neighbor_east {west middle middle east east ""}
  set top_ports {clk ring_clk}
  set declarations {}
  set body {}
  foreach instance $instances {
    foreach clock {clk ring_clk} {
      lappend body "  BUFx2_ASAP7_75t_R ${instance}_${clock}_offset (.A($clock), .Y(${instance}_$clock));"
      lappend declarations "  wire ${instance}_$clock;"
    }
  }
  foreach instance $instances {
    set west [dict get $neighbor_west $instance]
    set east [dict get $neighbor_east $instance]
    set connections {}
    foreach name [lsort [dict keys $widths]] {
      set direction [dict get $directions $name]
      if {$name in {clk ring_clk}} {
        set signal ${instance}_$name
      } elseif {[regexp {^halo_w_in_(\w+)$} $name -> field]} {
        set signal [expr {$west eq "" ? "[dict get $widths $name]'b0" : "${west}_halo_e_out_$field"}]
      } elseif {[regexp {^halo_e_in_(\w+)$} $name -> field]} {
        set signal [expr {$east eq "" ? "[dict get $widths $name]'b0" : "${east}_halo_w_out_$field"}]
      } elseif {[regexp {^ring_in_(\w+)$} $name -> field] && $west ne ""} {
        set signal ${west}_ring_out_$field
      } elseif {($direction eq "input") || ([string match ring_out_* $name] && $east eq "")} {
        set signal $name
      } else {
        set signal ${instance}_$name
      }
      if {$signal eq $name && $name ni $top_ports} {
        lappend top_ports $name
      } elseif {$direction eq "output" && $signal ne $name} {
        lappend declarations "  wire [range $name]$signal;"
      }
      lappend connections "    .$name\($signal\)"
    }
    lappend body "  tamworth_rms u_$instance (\n[join $connections ",\n"]\n  );"
  }
  set port_lines {}
  foreach name $top_ports {
    lappend port_lines "  [dict get $directions $name] [range $name]$name"
  }
  file mkdir $out
  set channel [open $row_file w]
  puts $channel "// Three abutted instances of tamworth_rms\n"
  puts $channel "module tamworth_rms_row (\n[join $port_lines ",\n"]\n);\n"
  puts $channel [join $declarations "\n"]
  puts $channel ""
  puts $channel [join $body "\n\n"]
  puts $channel "\nendmodule"
  close $channel
  puts "abutted_timing: wrote $row_file"

  # Stitch each net that crosses a seam or enters a clock port from the two blocks' halves
  # OpenSTA keeps only the driving half of a net that two SPEF files share, so the joined nets go in a file of their own.
  if {$spef ne "none"} {
    if {![file readable $spef]} {
      give_up "cannot read the parasitics $spef (ABUTTED_SPEF=none times without wires)"
    }
    set crossings {}
    foreach name [dict keys $widths] {
      if {[regexp {^(halo_e_out|halo_w_out|ring_out)_(\w+)$} $name -> side field]} {
        set receiver [dict get {halo_e_out halo_w_in halo_w_out halo_e_in ring_out ring_in} $side]_$field
        set pairs [dict get {halo_e_out {west middle middle east} halo_w_out {middle west east middle} ring_out {west middle middle east}} $side]
        foreach {from to} $pairs {
          for {set bit 0} {$bit < [dict get $widths $name]} {incr bit} {
            set suffix [expr {[dict get $widths $name] > 1 ? "\[$bit\]" : ""}]
            lappend crossings [list ${from}_$name$suffix $from $name$suffix $to $receiver$suffix]
          }
        }
      }
    }
    foreach instance $instances {
      foreach clock {clk ring_clk} {
        lappend crossings [list ${instance}_$clock "" ${instance}_${clock}_offset:Y $instance $clock]
      }
    }
    set ports {}
    foreach crossing $crossings {
      lassign $crossing row_net from driver to receiver
      lappend ports $receiver
      if {$from ne ""} {
        lappend ports $driver
      }
    }
    lassign [port_parasitics $spef [lsort -unique $ports]] units nets
    dict for {side seams_file} $seams_files {
      set factor [dict get $coupling_factors $side]
      set channel [open $seams_file w]
      puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"tamworth_rms_row\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"abutted_timing\"\n*VERSION \"1.0\""
      puts $channel "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
      puts $channel [join $units "\n"]
      foreach crossing $crossings {
        lassign $crossing row_net from driver to receiver
        set numbers {}
        set pins {}
        set caps {}
        set resistors {}
        set halves [list $to $receiver]
        if {$from eq ""} {
          lappend pins "*I $driver O"
          lappend resistors [list $driver "$row_net:1" 1e-06]
        } else {
          lappend halves $from $driver
        }
        foreach {instance port} $halves {
          if {![dict exists $nets $port]} {
            give_up "$spef has no net on port $port"
          }
          set net [dict get $nets $port]
          foreach pin [dict get $net pins] {
            lappend pins "*I u_$instance/[lindex $pin 0] [lindex $pin 1]"
          }
          foreach cap [dict get $net caps] {
            lassign $cap node value coupling
            if {$coupling} {
              set value [expr {$value * $factor}]
            }
            lappend caps [list [row_node $node $net $port $instance $row_net numbers] $value]
          }
          foreach resistor [dict get $net resistors] {
            lassign $resistor first second value
            lappend resistors [list [row_node $first $net $port $instance $row_net numbers] \
              [row_node $second $net $port $instance $row_net numbers] $value]
          }
        }
        set total 0.0
        foreach cap $caps {
          set total [expr {$total + [lindex $cap 1]}]
        }
        puts $channel "\n*D_NET $row_net $total\n*CONN\n[join $pins "\n"]\n*CAP"
        set index 0
        foreach cap $caps {
          puts $channel "[incr index] [join $cap " "]"
        }
        puts $channel "*RES"
        set index 0
        foreach resistor $resistors {
          puts $channel "[incr index] [join $resistor " "]"
        }
        puts $channel "*END"
      }
      close $channel
      puts "abutted_timing: stitched [llength $crossings] nets across the seams and into the clock ports in $seams_file"
    }
  }

  set failed {}
  foreach corner {SS FF} {
    puts "abutted_timing: starting $corner"
    set ::env(ABUTTED_CORNER) $corner
    set ::env(ABUTTED_CLOCK_LOADS) $clock_loads
    if {[catch {exec sta -no_init -no_splash -exit -threads $threads $script >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  if {[llength $failed] > 0} {
    puts "abutted_timing: FAIL at [join $failed {, }]"
    exit 1
  }
  puts "abutted_timing: PASS, setup at SS and hold at FF at $::env(PIXEL_PERIOD) ps[expr {$limit eq "none" ? ", figures only" : ""}]"
  exit 0
}

set corner $stage
set check [dict get {SS setup FF hold} $corner]
set path_delay [dict get {setup max hold min} $check]
set clock_loads $::env(ABUTTED_CLOCK_LOADS)

# Link the row at one corner
if {![file readable $row_file]} {
  give_up "cannot read $row_file"
}
if {[catch {read_corner_liberty $corner} message]} {
  give_up $message
}
read_verilog $netlist
read_verilog $row_file
if {![link_design tamworth_rms_row]} {
  give_up "cannot link the row in $row_file"
}

# Count the drivers whose nets are only partly annotated in one set of parasitics
proc partial_drivers {name} {
  sta::redirect_string_begin
  report_parasitic_annotation -name $name
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> count]} {
    give_up "report_parasitic_annotation gave no count: $text"
  }
  return $count
}

# Read the block's parasitics into each instance, then the stitched nets
# Under the bound the early paths take the parasitics without coupling and the late ones the doubled
# copy. A later read_spef -min or -max would replace the earlier ones of that side, so the two sets are
# read by name and given to one scene.
if {$spef eq "none"} {
  puts "abutted_timing: $corner: note: no parasitics, wires have no delay"
} else {
  foreach file [list $spef {*}[dict values $seams_files]] {
    if {![file readable $file]} {
      give_up "cannot read the parasitics $file"
    }
  }
  if {$spef_max eq ""} {
    set sets [list all "" $spef {}]
  } else {
    set sets [list min early $spef {-coupling_reduction_factor 0} max late $spef_max {}]
  }
  set channel [open [lindex [dict values $seams_files] 0]]
  set stitched [regexp -all -line {^\*D_NET } [read $channel]]
  close $channel
  foreach {side name file options} $sets {
    foreach instance $instances {
      read_spef -name $name -path u_$instance {*}$options $file
    }
    set before [partial_drivers $name]
    read_spef -name $name [dict get $seams_files $side]
    set after [partial_drivers $name]
    if {$before - $after != $stitched} {
      give_up "the stitched nets left [expr {$stitched - ($before - $after)}] drivers partly annotated[expr {$name eq "" ? "" : " in the $name parasitics"}]"
    }
  }
  if {$spef_max ne ""} {
    define_scene bound -liberty [lmap library [get_libs *] {get_name $library}] -spef_min early -spef_max late
  }
  puts "abutted_timing: $corner: parasitics from $spef[expr {$spef_max eq "" ? "" : " without coupling early and $spef_max late"}] in each instance, $stitched nets from [join [dict values $seams_files] { and }]"
}

# Constrain the row as the block is constrained in its functional mode, at the grade's period
set clk_period $::env(PIXEL_PERIOD)
set crossing_delay $::env(CROSSING_DELAY)
source constraints/clocks.sdc
set_case_analysis 0 [get_ports {scan_en test_mode}]
source constraints/boundary.sdc
source constraints/derates.sdc
source constraints/crossings.sdc
set tree_built [expr {$clock_loads <= 64}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
  puts "abutted_timing: $corner: clock trees found, clocks are propagated"
} else {
  puts "abutted_timing: $corner: note: no clock tree, clk drives $clock_loads pins in the block, so clocks stay ideal"
}

# Keep the offset buffers free of derates, so that each offset is exact
set offset_cells [get_cells *_offset]
set_timing_derate -early -cell_delay 1.0 $offset_cells
set_timing_derate -late -cell_delay 1.0 $offset_cells

# Gather each instance's register clock pins, which take the offset while clocks are ideal
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  regexp {^u_(\w+)/} [get_full_name $pin] -> instance
  dict lappend clock_pins $instance $pin
}

if {[info exists ::env(ABUTTED_CASE)]} {
  puts "abutted_timing: $corner: case $::env(ABUTTED_CASE)"
  source $::env(ABUTTED_CASE)
}

# Name the links across the two seams by the receiving pins
# OpenSTA finds no path through a net that joins only hierarchical pins, so the links are named by pins.
set links {
  "west to middle, halo"  u_middle/halo_w_in_*
  "middle to west, halo"  u_west/halo_e_in_*
  "middle to east, halo"  u_east/halo_w_in_*
  "east to middle, halo"  u_middle/halo_e_in_*
  "west to middle, ring"  u_middle/ring_in_*
  "middle to east, ring"  u_east/ring_in_*
}

# Time every link with the middle instance's clocks on time, late and early
set failures 0
foreach offset {0 50 -50} {
  foreach instance $instances {
    set delay [expr {$instance eq "middle" ? max($offset, 0) : max(-$offset, 0)}]
    if {!$tree_built} {
      set_clock_latency $delay [dict get $clock_pins $instance]
      continue
    }
    foreach clock {clk ring_clk} {
      set_assigned_delay -cell -from [get_pins ${instance}_${clock}_offset/A] -to [get_pins ${instance}_${clock}_offset/Y] $delay
    }
  }
  puts [format "abutted_timing: %s %s, middle clocks %+d ps against their neighbors" $corner $check $offset]
  set worst ""
  foreach {label pattern} $links {
    set pins [get_pins $pattern]
    if {[llength $pins] == 0} {
      give_up "no pins match $pattern"
    }
    set ends [find_timing_paths -through $pins -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts [format "  %-22s no timed path" $label]
      incr failures
      continue
    }
    set end [lindex $ends 0]
    set slack [expr {[$end slack] * 1e12}]
    set start [get_full_name [[[$end path] start_path] pin]]
    puts [format "  %-22s %s slack %7.1f ps  %s to %s" $label $check $slack $start [get_full_name [$end pin]]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$limit ne "none" && $slack < $limit} {
      incr failures
    }
  }
  if {$worst ne ""} {
    puts [format "abutted_timing: %s worst %s across the seams at %+d ps: %.1f ps" $corner $check $offset $worst]
  }
}

if {$failures > 0} {
  puts "abutted_timing: $corner: $failures links below $limit ps or untimed"
  puts "abutted_timing: $corner FAIL"
  exit 1
}
puts "abutted_timing: $corner PASS"
exit 0
