# Global route

source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] vt_order.tcl]

# Repair hold with a margin by class of endpoint
# The global router's parasitics read hold up to 17 ps better than the extracted wires at the SRAM data
# inputs, so a 10 ps margin here left 38 of them short after detailed routing. Register and scan links
# came within the 10 ps, and a 25 ps margin on every endpoint put 6,805 buffers on links that meet hold,
# most of them scan links at 15 to 25 ps. The SRAM clock pins carry 15 ps more hold uncertainty for this
# repair only, which the stage's last hook takes off again.
set ::env(HOLD_SLACK_MARGIN) 10
if {[info exists ::env(ROUTE_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)
}
set ::sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"] -filter "name == clk"]
set_clock_uncertainty -hold 23 $::sram_clock_pins
puts "global route: hold uncertainty 23 ps on [llength $::sram_clock_pins] SRAM clock pins"

# Spacing on the long nets of paths near the setup limit, where BOUND_SPACING_SLACK asks for it
# Under the coupling bound the grade's setup at SS is lost in the wires: more than half of their
# capacitance is to neighbors, and the bound doubles it. Every net longer than BOUND_SPACING_LENGTH um
# (default 15) on a path with less than BOUND_SPACING_SLACK ps of setup on the placement's estimate gets
# twice the kit's spacing on M4 to M7, which keeps its neighbors two tracks away there, as the trunk's
# rule does. M1 to M3 keep the kit's spacing at the pins. Clock nets keep their own rules.
if {[info exists ::env(BOUND_SPACING_SLACK)] && $::env(BOUND_SPACING_SLACK) ne ""} {
  set length_limit [expr {[info exists ::env(BOUND_SPACING_LENGTH)] ? $::env(BOUND_SPACING_LENGTH) : 15}]
  create_ndr -name bound_spacing -width *1 -spacing "M1 *1 M2 *1 M3 *1 M4 *2 M5 *2 M6 *2 M7 *2"
  set rule [[ord::get_db_block] findNonDefaultRule bound_spacing]
  estimate_parasitics -placement
  set spaced [dict create]
  set paths [find_timing_paths -path_delay max -slack_max $::env(BOUND_SPACING_SLACK) -group_path_count 100000 \
    -endpoint_path_count 1]
  foreach path $paths {
    foreach pin [get_property $path points] {
      set pin [get_property $pin pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"
          || [dict exists $spaced [$net getName]]} {
        continue
      }
      set box [$net getTermBBox]
      set length [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
      if {$length >= $length_limit} {
        dict set spaced [$net getName] $net
      }
    }
  }
  dict for {name net} $spaced {
    $net setNonDefaultRule $rule
  }
  puts "global route: rule bound_spacing on [dict size $spaced] nets of [llength $paths] paths below $::env(BOUND_SPACING_SLACK) ps"
}
