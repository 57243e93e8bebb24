# Global route

source [file join [file dirname [info script]] legalize.tcl]

# Repair hold with a margin by class of endpoint
# The global router's parasitics read hold up to 17 ps better than the extracted wires at the SRAM data
# inputs, so a 10 ps margin here left 38 of them short after detailed routing. Register and scan links
# came within the 10 ps, and a 25 ps margin on every endpoint put 6,805 buffers on links that meet hold,
# most of them scan links at 15 to 25 ps. The SRAM clock pins carry 15 ps more hold uncertainty for this
# repair only, which the stage's last hook takes off again.
set ::env(HOLD_SLACK_MARGIN) 10
set ::sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"] -filter "name == clk"]
set_clock_uncertainty -hold 23 $::sram_clock_pins
puts "global route: hold uncertainty 23 ps on [llength $::sram_clock_pins] SRAM clock pins"

# Keep a landing free above each spare gate's output
# A later metal-only change routes its new nets with every other wire held in place, so it must find
# room to leave a spare's output pin. A square of M2 and M3 over each open output stays empty until
# the ECO round has routed, and that round takes the squares away again.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set half [ord::microns_to_dbu 0.1]
set reserved 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] ne "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    foreach layer {M2 M3} {
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
    incr reserved
  }
}
puts "global route: M2 and M3 kept free above $reserved spare outputs"
