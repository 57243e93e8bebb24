# Vt mix

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/results/6_final.odb"}]
set slvt_limit_pct 25.0

read_db $odb_file
puts "vt_mix: $odb_file"
if {[info exists ::env(CHECK_CASE)]} {
  puts "vt_mix: case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]

# Count standard cells by flavor
# Fill, decap and tap cells carry no logic, so they are left out. Ties, buffers and clock cells count.
set counts [dict create L 0 R 0 SL 0]
set left_out 0
set unplaced {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]
      || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    incr left_out
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  if {![regexp {_(L|R|SL)$} $name -> flavor]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavor
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts "vt_mix: $cells placed standard cells, $left_out fill, decap and tap cells left out"

# Print the table
puts [format "%-6s %-8s %8s %8s" Suffix Flavor Cells Share]
foreach {suffix flavor} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $suffix]
  set share [expr {$cells > 0 ? 100.0 * $count / $cells : 0.0}]
  puts [format "%-6s %-8s %8d %7.2f%%" _$suffix $flavor $count $share]
}

# Judge the SLVT share
set failed 0
if {$cells == 0} {
  puts "vt_mix: FAIL no placed standard cells"
  set failed 1
}
if {[llength $unplaced] > 0} {
  puts "vt_mix: FAIL [llength $unplaced] cells are not placed, first [lrange $unplaced 0 4]"
  set failed 1
}
if {[llength $unknown] > 0} {
  puts "vt_mix: FAIL [llength $unknown] cells have no flavor suffix, first [lrange [lsort -unique $unknown] 0 4]"
  set failed 1
}
set shares {}
foreach {suffix flavor} {SL slvt L lvt R rvt} {
  dict set shares $flavor [expr {$cells > 0 ? 100.0 * [dict get $counts $suffix] / $cells : 0.0}]
  puts [format "FIGURE %s_pct %.2f" $flavor [dict get $shares $flavor]]
}
set slvt_pct [dict get $shares slvt]
if {$slvt_pct > $slvt_limit_pct} {
  puts [format "vt_mix: FAIL SLVT is %.2f%% of cells, over %.0f%%" $slvt_pct $slvt_limit_pct]
  set failed 1
}
set others [format "LVT %.2f%% and RVT %.2f%% beside it" [dict get $shares lvt] [dict get $shares rvt]]
if {$failed} {
  puts "vt_mix: FAIL, $others"
  exit 1
}
puts [format "vt_mix: PASS, SLVT %.2f%% of cells, at most %.0f%%, %s" $slvt_pct $slvt_limit_pct $others]
