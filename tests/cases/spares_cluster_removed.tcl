# Spare cluster removed from the southwest corner

set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the cluster nearest the corner by its tie cell
set nearest ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_tie$} [$inst getName] -> cluster]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - [$core xMin], $y - [$core yMin])}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set nearest [list $distance $cluster]
  }
}
set cluster [lindex $nearest 1]

# Remove its cells and its tie net
# Both are dont_touch, which odb enforces on removal, so the flag is cleared first.
set net [$block findNet spare_${cluster}_tie_net]
$net setDoNotTouch 0
set cells [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_${cluster}_*]
foreach name $cells {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
odb::dbNet_destroy $net
puts "case: spare cluster $cluster removed, [llength $cells] cells"
