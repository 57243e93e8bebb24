# Floorplan and scan check

set results [expr {[info exists ::env(CHECK_RESULTS)] ? $::env(CHECK_RESULTS) : "build/flow/results"}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set failures 0
set checks 0

# Report one check
proc check {ok what} {
  global failures checks
  incr checks
  if {$ok} {
    puts "ok    $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

# Read the flow settings
set settings [dict create]
set config [open $config_file]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
puts "settings: $config_file"

# Return a flow setting, or none
proc setting {name} {
  global settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : "none"}]
}

check [expr {[setting MIN_ROUTING_LAYER] in {M1 M2}}] \
  "signals route from M1 or M2 ([setting MIN_ROUTING_LAYER])"
check [expr {[setting MAX_ROUTING_LAYER] eq "M7"}] \
  "signals route up to M7 ([setting MAX_ROUTING_LAYER])"
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
check [expr {[string is double -strict $halo_x] && $halo_x > 0 && [string is double -strict $halo_y] && $halo_y > 0}] "SRAM keep-out of $halo_x by $halo_y um"

# Utilization at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $results/2_1_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan getCoreArea]
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
puts "floorplan: $results/2_1_floorplan.odb"
check [expr {abs($utilization - 53.0) <= 0.5}] [format "utilization %.2f%% within half a point of 53%%" $utilization]
odb::dbDatabase_destroy $floorplan_db

# Placed design
read_db $results/3_place.odb
puts "placed: $results/3_place.odb"
if {[info exists ::env(CHECK_CASE)]} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Outline
check [expr {[$die dx] == 2 * [$die dy]}] [format "die %.3f x %.3f um is twice as wide as tall" $die_width $die_height]

# SRAMs by kind and index
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  regexp {\[(\d+)\\?\]} [$inst getName] -> index
  set kind [expr {[string match *line_store* [$inst getName]] ? "line_store" : "hypothesis"}]
  lappend srams [list $inst $kind $index]
}
set hypotheses [lsort -integer -index 2 [lsearch -all -inline -index 1 $srams hypothesis]]
set banks [lsort -integer -index 2 [lsearch -all -inline -index 1 $srams line_store]]
check [expr {[llength $banks] == 4}] "four line-store SRAMs ([llength $banks])"
check [expr {[llength $hypotheses] >= 3 && [llength $hypotheses] <= 5}] \
  "three to five hypothesis SRAMs ([llength $hypotheses])"

# SRAM order and orientation
set expected [concat [lrange $hypotheses 0 1] $banks [lrange $hypotheses 2 end]]
set placed [lsort -integer -command {apply {{a b} {
  expr {[[[lindex $a 0] getBBox] xMin] - [[[lindex $b 0] getBBox] xMin]}
}}} $srams]
set position 0
foreach want $expected have $placed {
  set name "[lindex $want 1] [lindex $want 2]"
  set orient [expr {$position % 2 == 0 && $position + 1 < [llength $expected] ? "MY" : "R0"}]
  check [expr {[lindex $have 0] eq [lindex $want 0]}] "SRAM $position from the west is $name"
  check [expr {[[lindex $want 0] getOrient] eq $orient}] "$name is $orient ([[lindex $want 0] getOrient])"
  incr position
}

# SRAM placement rules
set row [lindex [$block getRows] 0]
set site_width [$row getSpacing]
set row_height [[$row getSite] getHeight]
set sram_height 0
foreach entry $srams {
  set inst [lindex $entry 0]
  set name "[lindex $entry 1] [lindex $entry 2]"
  set box [$inst getBBox]
  set sram_height [expr {max($sram_height, [$box getDY])}]
  check [expr {[$box yMax] <= [$core yMax] && [$core yMax] - [$box yMax] < $row_height}] \
    "$name is at the top of the core, less than a row below it"
  check [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin]}] \
    "$name lies inside the core"
  check [expr {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}] \
    "$name is on the placement grid"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  foreach other $srams {
    set other_box [[lindex $other 0] getBBox]
    if {[lindex $other 0] ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      check 0 "$name overlaps [lindex $other 1] [lindex $other 2]"
    }
  }
}

# Keep-outs around the SRAMs
set keep_x [ord::microns_to_dbu $halo_x]
set keep_y [ord::microns_to_dbu $halo_y]
set rows_inside 0
set cells_inside 0
foreach entry $srams {
  set box [[lindex $entry 0] getBBox]
  set x1 [expr {[$box xMin] - $keep_x}]
  set y1 [expr {[$box yMin] - $keep_y}]
  set x2 [expr {[$box xMax] + $keep_x}]
  set y2 [expr {[$box yMax] + $keep_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      incr rows_inside
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
      incr cells_inside
    }
  }
}
check [expr {$rows_inside == 0}] "no rows within the SRAM keep-outs ($rows_inside)"
check [expr {$cells_inside == 0}] "no cells within the SRAM keep-outs ($cells_inside)"

# Pin sides and layers
set south_half [expr {[$core yMax] - $sram_height}]
set middle [expr {[$die xMax] / 2}]
set sides {
  raw_* north clk south rst_n south ring_clk south ring_rst_n south scan_en south test_mode south
  scan_in* south scan_out* south bayer_* south
  halo_w_* west ring_in_* west halo_e_* east ring_out_* east
}
set layers {north {M5 M7} south {M5 M7} west {M4 M6} east {M4 M6}}
set pins [dict create]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    check 0 "$name has one pin shape"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge none
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set pins $name [list $edge $layer $x $y]
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name] && $want eq ""} {
      set want $side
    }
  }
  if {$edge ne $want || $layer ni [dict get $layers $want]} {
    check 0 "$name on the $want edge on [join [dict get $layers $want] { or }] (found $edge, $layer)"
    incr misplaced
  }
  if {$want in {west east} && [$box yMax] > $south_half} {
    check 0 "$name in the south half"
    incr misplaced
  }
}
check [expr {$misplaced == 0}] "[dict size $pins] signal pins on their edges and layers"
check [expr {abs([lindex [dict get $pins clk] 2] - $middle) <= [ord::microns_to_dbu 2.0]}] "clk at the south middle"
set bayer_far 0
dict for {name pin} $pins {
  if {[string match bayer_* $name] && abs([lindex $pin 2] - $middle) > [ord::microns_to_dbu 25.0]} {
    incr bayer_far
  }
}
check [expr {$bayer_far == 0}] "Bayer pins within 25 um of the south middle ($bayer_far outside)"
set bank_left [[[lindex $banks 0 0] getBBox] xMin]
set bank_right [[[lindex $banks end 0] getBBox] xMax]
set raw_outside 0
dict for {name pin} $pins {
  if {[string match raw_* $name] && ([lindex $pin 2] < $bank_left || [lindex $pin 2] > $bank_right)} {
    incr raw_outside
  }
}
check [expr {$raw_outside == 0}] "raw pins over the line store ($raw_outside outside)"

# West pins at their east partners' offsets and layers
set partners {halo_w_in_ halo_e_out_ halo_w_out_ halo_e_in_ ring_in_ ring_out_}
set pairs 0
set mismatched {}
dict for {name pin} $pins {
  foreach {west east} $partners {
    if {[string first $west $name] == 0} {
      set partner $east[string range $name [string length $west] end]
      incr pairs
      if {![dict exists $pins $partner]} {
        lappend mismatched "$name (no $partner)"
        continue
      }
      set other [dict get $pins $partner]
      if {[lindex $pin 1] ne [lindex $other 1] || [lindex $pin 3] != [lindex $other 3]} {
        lappend mismatched "$name [lindex $pin 1] at [ord::dbu_to_microns [lindex $pin 3]] against $partner\
          [lindex $other 1] at [ord::dbu_to_microns [lindex $other 3]]"
      }
    }
  }
}
check [expr {$pairs == 25 && [llength $mismatched] == 0}] \
  "$pairs west pins at their east partners' offsets and layers [join $mismatched {; }]"

# Halo and ring registers beside their pins
# Each west and east port's register must lie within 10 um of its edge and 5 um of its pin's height.
source [file join [file dirname [info script]] .. flow netlist.tcl]
set near 0
set far {}
dict for {name pin} $pins {
  if {[lindex $pin 0] ni {west east}} {
    continue
  }
  foreach inst [port_registers [$block findBTerm $name]] {
    set box [$inst getBBox]
    set across [expr {[lindex $pin 0] eq "west" ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]
    set along [expr {abs(([$box yMin] + [$box yMax]) / 2 - [lindex $pin 3])}]
    if {$across <= [ord::microns_to_dbu 10.0] && $along <= [ord::microns_to_dbu 5.0]} {
      incr near
    } else {
      lappend far "[$inst getName] at [ord::dbu_to_microns $across] um from its edge"
    }
  }
}
check [expr {$near == 50 && [llength $far] == 0}] "$near halo and ring registers beside their pins [lrange $far 0 3]"

# Supply straps and rails
set strays {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set long [expr {max([$box getDX], [$box getDY])}]
      if {$layer in {M1 M2}} {
        set ok [expr {[$box getWireShapeType] eq "FOLLOWPIN"}]
      } elseif {$layer in {M8 M9}} {
        set ok 1
      } else {
        set ok [expr {$long <= [ord::microns_to_dbu 1.0]}]
      }
      if {!$ok} {
        lappend strays "$net_name $layer [ord::dbu_to_microns $long] um"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni {M8 M9}} {
          lappend strays "$net_name pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
check [expr {[llength $strays] == 0}] \
  "supply straps on M8 and M9 only, rails on M1 and M2 [join [lrange $strays 0 4] {; }]"

# Scan flops
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
  } elseif {[regexp {^DFF(HQN|HQ|LQN|LQ)x} $master]} {
    set source [net_driver [[$inst findITerm D] getNet]]
    set first [expr {$source ne "" && [string match *dbITerm $source]
      && [[$source getInst] findITerm CLK] ne "NULL"
      && [clock_port $inst] ne [clock_port [$source getInst]]}]
    set later [expr {$source ne "" && [string match *dbITerm $source]
      && [regexp {^DFF} [[[$source getInst] getMaster] getName]]
      && [llength [net_sinks [$source getNet]]] == 1}]
    if {!$first && !$later} {
      lappend plain [$inst getName]
    }
  }
}
check [expr {[llength $plain] == 0}] \
  "$scan scan flops, and plain flops only in synchronizers [lrange $plain 0 4]"

# Scan chains
# Follow each chain from its scan input through the flops' scan inputs to its scan output.
proc chain_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[chain_next [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

set chained [dict create]
set chain_problems {}
set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  incr chains
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set end ""
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      lappend chain_problems "chain $chain branches or stops after $length flops"
      break
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm $next]} {
      set end [$next getName]
      break
    }
    set inst [$next getInst]
    if {[dict exists $chained [$inst getName]]} {
      lappend chain_problems "chain $chain loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $chain
    lappend clocks [clock_port $inst]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend chain_problems "chain $chain ends on $end"
  }
  if {[llength [lsort -unique $clocks]] > 1} {
    lappend chain_problems "chain $chain mixes clocks [lsort -unique $clocks]"
  }
  puts "scan: chain $chain, $length flops on [lsort -unique $clocks]"
}
check [expr {$chains == 16}] "16 scan chains ($chains)"
check [expr {[dict size $chained] == $scan && [llength $chain_problems] == 0}] \
  "every scan flop in one chain, each chain on one clock ([dict size $chained] of $scan) [join $chain_problems {; }]"

# Spare cells
# Spares are 1 to 2% of the other standard cells, fill and taps aside. Every cluster holds exactly this
# mix in RVT, with one tie cell whose net reaches every input and no output connected, and every point
# of the standard-cell area lies within 40 um of a cluster.
set spare_mix {INVx2 3 BUFx2 1 NAND2x1 2 NOR2x1 2 NAND3x1 1 NOR3x1 1 AOI22x1 1 OAI22x1 1 AO22x1 2 OA22x2 1}
set spare_share {1.0 2.0}
set spare_reach 40.0

# Group the spares by cluster
set clusters [dict create]
set other_cells 0
set misnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(.+)_tie$} $name -> cluster] || [regexp {^spare_(.+)_[A-Za-z0-9]+_\d+$} $name -> cluster]} {
    dict lappend clusters $cluster $inst
  } elseif {[string match spare_* $name]} {
    lappend misnamed $name
  } elseif {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr other_cells
  }
}
set spare_cells [llength [concat {*}[dict values $clusters]]]
set share [expr {100.0 * $spare_cells / max($other_cells, 1)}]
puts "spares: [dict size $clusters] clusters, $spare_cells cells, $other_cells other standard cells"
check [expr {$share >= [lindex $spare_share 0] && $share <= [lindex $spare_share 1] && [llength $misnamed] == 0}] \
  [format "%d spare cells, %.2f%% of the other standard cells, within %.0f to %.0f%% %s" $spare_cells $share \
  {*}$spare_share [lrange $misnamed 0 4]]

# Hold each cluster to the mix, its tie net and dont_touch
set mix_problems {}
set tie_problems {}
set touchable {}
set centers {}
dict for {cluster cells} $clusters {
  set counts [dict create]
  set inputs {}
  set tie ""
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![$inst isDoNotTouch]} {
      lappend touchable $name
    }
    if {![$inst isPlaced]} {
      lappend mix_problems "$name is not placed"
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    if {$name eq "spare_${cluster}_tie"} {
      if {$master ne "TIELOx1_ASAP7_75t_R"} {
        lappend mix_problems "$name is $master"
      }
      set tie $inst
      continue
    }
    regexp {_([A-Za-z0-9]+)_\d+$} $name -> kind
    if {$master ne "${kind}_ASAP7_75t_R"} {
      lappend mix_problems "$name is $master"
    }
    dict incr counts $kind
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend tie_problems "$name output on [[$iterm getNet] getName]"
      }
    }
  }
  lappend centers [list $cluster [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
  if {[lsort -stride 2 $counts] ne [lsort -stride 2 $spare_mix]} {
    lappend mix_problems "$cluster holds [lsort -stride 2 $counts]"
  }
  if {$tie eq ""} {
    lappend mix_problems "$cluster has no tie cell"
    continue
  }

  # Follow the tie net
  set net [$block findNet spare_${cluster}_tie_net]
  if {$net eq "NULL"} {
    lappend tie_problems "$cluster has no net spare_${cluster}_tie_net"
    continue
  }
  if {![$net isDoNotTouch]} {
    lappend touchable [$net getName]
  }
  set tie_output ""
  foreach iterm [$tie getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set tie_output $iterm
    }
  }
  set expected [lsort [concat $inputs $tie_output]]
  if {[lsort [$net getITerms]] ne $expected || [llength [$net getBTerms]] > 0} {
    lappend tie_problems "[$net getName] has [llength [$net getITerms]] pins, not the tie output and\
      [llength $inputs] inputs"
  }
}
puts "spares: mix, tie nets and dont_touch read for [dict size $clusters] clusters"
check [expr {[dict size $clusters] > 0 && [llength $mix_problems] == 0}] \
  "every cluster holds exactly $spare_mix and one TIELOx1, all RVT and placed [lrange $mix_problems 0 4]"
check [expr {[dict size $clusters] > 0 && [llength $tie_problems] == 0}] \
  "every cluster's tie net reaches every input and nothing else, and no output is connected\
  [lrange $tie_problems 0 4]"
check [expr {[dict size $clusters] > 0 && [llength $touchable] == 0}] \
  "every spare cell and tie net is dont_touch ([llength $touchable] not) [lrange $touchable 0 4]"

# Sample the standard-cell area for the nearest cluster
# The step is 2 um, so that the 4 um wide rows of each SRAM pin channel are sampled too. Points inside an
# SRAM or its keep-out are skipped.
set step [ord::microns_to_dbu 2.0]
set sram_boxes [lmap entry $srams {
  set box [[lindex $entry 0] getBBox]
  list [expr {[$box xMin] - $keep_x}] [expr {[$box yMin] - $keep_y}] [expr {[$box xMax] + $keep_x}] \
    [expr {[$box yMax] + $keep_y}]
}]
set worst 0.0
set worst_point {}
set samples 0
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
  for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
    set inside 0
    foreach box $sram_boxes {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    incr samples
    set nearest Inf
    foreach center $centers {
      set nearest [expr {min($nearest, hypot($x - [lindex $center 1], $y - [lindex $center 2]))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
}
set worst [expr {$worst eq "Inf" ? $worst : [ord::dbu_to_microns [expr {round($worst)}]]}]
puts "spares: $samples points of the standard-cell area sampled"
check [expr {$worst <= $spare_reach}] \
  "every point of the standard-cell area within $spare_reach um of a cluster (worst $worst um at $worst_point)"

puts "$checks checks, $failures failed"
if {$failures > 0} {
  puts "floorplan check FAILED"
  exit 1
}
puts "floorplan check passed"
