# Clock buffer one site over, and its net without a wire

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $drivers] == 1 && [string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
    set buffer [lindex $drivers 0]
    break
  }
}
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + [[[$buffer getMaster] getSite] getWidth]}] $y
odb::dbWire_destroy [$net getWire]
puts "case: moved [$buffer getName] one site and took the wire off [$net getName]"
