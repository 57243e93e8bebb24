# Clock branches and timing repair after the clock tree

source [file join [file dirname [info script]] clock_branch.tcl]
source [file join [file dirname [info script]] vt_order.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

# Ring clock tree
# The ring clock reaches its entry registers at the west pins, its exit registers at the east pins and
# the ring itself near the middle. The tree builder tied the exit registers to a branch 170 um away,
# 90 ps after the rest, so the tree is built here as a root at the pin and three runs of equal depth.
set ring_net [[$block findBTerm ring_clk] getNet]

# Group the ring clock's pins by side
set groups [dict create west {} middle {} east {}]
foreach iterm $::ring_pins {
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set side [expr {$x < 0.25 * $die_width ? "west" : ($x > 0.75 * $die_width ? "east" : "middle")}]
  dict lappend groups $side $iterm
}

# Run from the pin to the pins' mean height, then to each group
lassign [clock_port_place ring_clk] pin_x pin_y
set root [list $pin_x [expr {$core_bottom + $row_height}]]
set hub_y [lindex [clock_centroid [concat {*}[dict values $groups]]] 1]
set hub [clock_run ring_clock_hub $root [list $pin_x $hub_y] 2 $ring_net]

# Give each group a leaf for each cluster of at most 30 um across and 20 sinks
# The clusters keep the plan's leaf rule, which holds the clock pins' slew within 54 ps at TT. Every leaf
# stands at the third stage, so every pin keeps the same depth.
set cluster_width 30.0
set cluster_sinks 20
dict for {side pins} $groups {
  set placed {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend placed [list [ord::dbu_to_microns $x] $pin]
  }
  set placed [lsort -real -index 0 $placed]
  set count [llength $placed]
  set span [expr {[lindex $placed end 0] - [lindex $placed 0 0]}]

  # Cut the group west to east where it grows wider than 30 um, then cut each part into the fewest runs
  # of equal count with at most 20 sinks
  set parts {}
  set part {}
  foreach entry $placed {
    if {[llength $part] > 0 && [lindex $entry 0] - [lindex $part 0 0] > $cluster_width} {
      lappend parts $part
      set part {}
    }
    lappend part $entry
  }
  lappend parts $part
  set clusters {}
  foreach part $parts {
    set size [llength $part]
    set leaves [expr {($size + $cluster_sinks - 1) / $cluster_sinks}]
    for {set index 0} {$index < $leaves} {incr index} {
      set first [expr {$index * $size / $leaves}]
      set last [expr {($index + 1) * $size / $leaves - 1}]
      lappend clusters [lmap entry [lrange $part $first $last] {lindex $entry 1}]
    }
  }

  # Run two stages toward the group, then a leaf at each cluster
  set trunk [clock_run ring_clock_$side [list $pin_x $hub_y] [clock_centroid $pins] 2 $hub]
  set index 0
  foreach cluster $clusters {
    set leaf [clock_buffer ring_clock_${side}_3_$index {*}[clock_centroid $cluster] $trunk]
    foreach pin $cluster {
      $pin connect $leaf
    }
    incr index
  }
  puts "clock: ring clock $side branch, $count pins over [format %.1f $span] um in $index leaves"
}

# SRAM clock branch
# The gates stand at the top of the pin channels, up to 300 um from the clock pin. A trunk runs north
# from the pin to below the SRAMs, and a run of equal depth goes to each channel. Its depth puts the
# SRAM clock pins about 25 ps ahead of the flops' mean at every corner, which saves hold buffers on
# their inputs and keeps the skew under 80 ps.
set clock_net [[$block findBTerm clk] getNet]
lassign [clock_port_place clk] pin_x pin_y
set sram_bottom [ord::dbu_to_microns [$core yMax]]
set gates {}
foreach entry $::sram_gates {
  lassign $entry gate pin
  set box [[$pin getInst] getBBox]
  set sram_bottom [expr {min($sram_bottom, [ord::dbu_to_microns [$box yMin]])}]
  lappend gates [list [ord::dbu_to_microns [lindex [$gate getLocation] 0]] $gate]
}

# Group the gates by channel, where gates stand less than 10 um apart
set channels [dict create]
set channel_index -1
set last_x -1000.0
foreach entry [lsort -real -index 0 $gates] {
  lassign $entry x gate
  if {$x - $last_x > 10.0} {
    incr channel_index
  }
  dict lappend channels $channel_index $gate
  set last_x $x
}

# Run the trunk, then a run and a buffer up each channel
set spine_y [expr {$sram_bottom - 4.0 * $row_height}]
set trunk [clock_run sram_clock_trunk [list $pin_x [expr {$core_bottom + $row_height}]] [list $pin_x $spine_y] 2 $clock_net]
dict for {channel_index gates} $channels {
  set pins [lmap gate $gates {$gate findITerm CLK}]
  lassign [clock_centroid $pins] gate_x gate_y
  set foot [clock_run sram_clock_run_$channel_index [list $pin_x $spine_y] [list $gate_x $spine_y] 2 $trunk]
  set leaf [clock_buffer sram_clock_channel_$channel_index $gate_x [expr {($spine_y + $gate_y) / 2.0}] $foot]
  foreach pin $pins {
    $pin connect $leaf
  }
  puts "clock: SRAM clock branch to [llength $gates] gates at x [format %.1f $gate_x] um"
}

# On the first rebuilt block every sink but two stood within 37.6 um of its leaf buffer; those two
# stood 58.1 and 99.5 um away
clock_gather_strays 40.0

# Repeat the long wires to far leaves
# The tree builder hung the leaves of the halo registers at the west and east edges straight off a
# branch buffer 125 to 135 um away. At FF, where wire delay does not shrink with the cells, that wire
# put the east halo registers' clock 66 ps after the reference register, and hold repair then put two
# HB4xp67 before the east valid input. A leaf farther than 60 um from its driver is fed through a run
# with a buffer every 60 um or less.
set repeated 0
foreach leaf [$block getInsts] {
  if {![string match clkbuf_leaf_* [$leaf getName]]} {
    continue
  }
  set input [$leaf findITerm A]
  set feed [$input getNet]
  set driver [$feed getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found from_x from_y
  lassign [$input getAvgXY] found to_x to_y
  set distance [ord::dbu_to_microns [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
  set stages [expr {int(ceil($distance / 60.0)) - 1}]
  if {$stages < 1} {
    continue
  }
  $input disconnect
  set net $feed
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {$stage / double($stages + 1)}]
    set x [ord::dbu_to_microns [expr {round($from_x + ($to_x - $from_x) * $fraction)}]]
    set y [ord::dbu_to_microns [expr {round($from_y + ($to_y - $from_y) * $fraction)}]]
    set net [clock_buffer [$leaf getName]_feed_$stage $x $y $net]
  }
  $input connect $net
  puts [format "clock: %s %.1f um from its driver, fed through %d buffers" [$leaf getName] $distance $stages]
  incr repeated
}
puts "clock: $repeated far leaves repeated"
detailed_placement

# Give the trunk its spacing rule
# The trunk is every clock net that reaches no register or SRAM clock pin. It gets twice the kit's
# spacing on M4 to M7, where its long wires run, and the kit's spacing on M1 to M3, because a router
# session opened on release 1.0's routed block found 56 spacing misses at the trunk buffers' pins on
# M1 and M2, where the pin access could not keep a wider rule. CLOCK_TRUNK_SPACING widens the trunk's rule on M4 to M7, and CLOCK_LEAF_SPACING gives the leaves a rule
# of their own on M4 to M7, where a neighbor's coupling would move the clock most.
set trunk_spacing [expr {[info exists ::env(CLOCK_TRUNK_SPACING)] ? $::env(CLOCK_TRUNK_SPACING) : 2}]
create_ndr -name clock_trunk -width *1 \
  -spacing "M1 *1 M2 *1 M3 *1 M4 *$trunk_spacing M5 *$trunk_spacing M6 *$trunk_spacing M7 *$trunk_spacing"
set trunk_rule [$block findNonDefaultRule clock_trunk]
set leaf_rule NULL
if {[info exists ::env(CLOCK_LEAF_SPACING)]} {
  set leaf_spacing $::env(CLOCK_LEAF_SPACING)
  create_ndr -name clock_leaf -width *1 \
    -spacing "M1 *1 M2 *1 M3 *1 M4 *$leaf_spacing M5 *$leaf_spacing M6 *$leaf_spacing M7 *$leaf_spacing"
  set leaf_rule [$block findNonDefaultRule clock_leaf]
}
set leaf_nets 0
set trunk_nets 0
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set outputs {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|ICG)} [$master getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
      set output [[$iterm getInst] findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend outputs [$output getNet]
      }
    } else {
      incr sinks
    }
  }
  if {$sinks == 0} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  } elseif {$leaf_rule ne "NULL"} {
    $net setNonDefaultRule $leaf_rule
    incr leaf_nets
  }
  lappend pending {*}$outputs
}
puts "clock: rule clock_trunk on $trunk_nets trunk nets, clock_leaf on $leaf_nets leaf nets"

# Reorder the scan chains by leaf, now that the leaves are final
source [file join [file dirname [info script]] scan.tcl]
scan_order_by_leaf
scan_write $::env(WORK_HOME)/scan_chains.txt "clock tree"

# Read the constraints again, so that the port budgets follow the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Report the latency of each clock
estimate_parasitics -placement
clock_report

# Move every gate to RVT, then speed up only the paths that need it
# Synthesis maps against the period alone and took SLVT for about an eighth of the gates, most of them
# on paths with slack. The clock network keeps its cells.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavor] || [string match ICG* $master]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}R]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
estimate_parasitics -placement
puts [format "clock: %d gates moved to RVT, setup %.1f ps" $swapped [sta::worst_slack -max]]

# Time the SRAMs as an SS view would, for this repair only
# The SRAM view is typical only, and the kit's cells are about 1.4 times slower at SS than at TT, so
# the gates on SRAM paths keep the speed that a slow SRAM would need. The constraints' own derates come
# back after.
set srams [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.40 $srams
set_timing_derate -late -cell_check 1.40 $srams
repair_timing -setup -setup_margin $::env(RVT_SETUP_MARGIN) -verbose
unset_timing_derate
source $::env(FLOW_SDC)
puts [format "clock: setup %.1f ps with the constraints' derates" [sta::worst_slack -max]]

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement

# Connect the supply pins of the clock and repair buffers
global_connect
