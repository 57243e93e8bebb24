# SRAM placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the SRAMs by master and name
set hypotheses [dict create]
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {\[(\d+)\\?\]} $name -> index]} {
    error "macros: no index in SRAM $name"
  }
  if {[string match *line_store* $name]} {
    dict set banks $index $inst
  } elseif {[string match *homog* $name]} {
    dict set hypotheses $index $inst
  } else {
    error "macros: SRAM $name is neither line store nor hypothesis"
  }
}
set hypothesis_list {}
foreach index [lsort -integer [dict keys $hypotheses]] {
  lappend hypothesis_list [dict get $hypotheses $index]
}
set bank_list {}
foreach index [lsort -integer [dict keys $banks]] {
  lappend bank_list [dict get $banks $index]
}

# Order west to east and pair them
# Hypotheses 0 and 1 stand west of the line store and the others east of it. An odd last one stands alone.
set order [concat [lrange $hypothesis_list 0 1] $bank_list [lrange $hypothesis_list 2 end]]
set groups {}
for {set i 0} {$i < [llength $order]} {incr i 2} {
  lappend groups [lrange $order $i [expr {$i + 1}]]
}

# Share the spare width equally between the pin channels
set sram_width 0
foreach inst $order {
  set width [[$inst getMaster] getWidth]
  incr sram_width [expr {($width + $site_width - 1) / $site_width * $site_width}]
}
set core_width [expr {[$core xMax] - [$core xMin]}]
set channel [expr {($core_width - $sram_width) / [llength $groups] / $site_width * $site_width}]

# Place each pair around its channel, at the top of the core
# The west one of a pair is mirrored, so that the pins of both face the channel. Each stands on the
# highest row that it fits under, less than a row below the top.
set x [$core xMin]
foreach group $groups {
  if {[llength $group] == 1} {
    incr x $channel
    set orients {R0}
  } else {
    set orients {MY R0}
  }
  foreach inst $group orient $orients {
    set master [$inst getMaster]
    set y [expr {[$core yMax] - ([$master getHeight] + $row_height - 1) / $row_height * $row_height}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "macros: %s %s at %.3f %.3f" [$inst getName] $orient [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr x [expr {([$master getWidth] + $site_width - 1) / $site_width * $site_width}]
    if {$orient eq "MY"} {
      set channel_left $x
      incr x $channel
    }
  }

  # Keep the placer out of the channel, for the SRAM's own buffers
  if {[llength $group] == 1} {
    set channel_left [expr {[[[lindex $group 0] getBBox] xMin] - $channel}]
  }
  set channel_right [expr {$channel_left + $channel}]
  set channel_bottom [[[lindex $group 0] getBBox] yMin]
  set blockage [odb::dbBlockage_create $block $channel_left $channel_bottom $channel_right [$core yMax]]
  $blockage setSoft
}
puts [format "macros: %d SRAMs in %d groups, channels %.3f um" [llength $order] [llength $groups] \
  [ord::dbu_to_microns $channel]]
