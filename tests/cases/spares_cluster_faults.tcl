# Spare clusters with a cell missing, an output used and dont_touch cleared

set block [ord::get_db_block]
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_tie$} [$inst getName] -> cluster]} {
    lappend clusters $cluster
  }
}
lassign [lsort $clusters] first second third

# Remove the buffer of the first cluster
set inst [$block findInst spare_${first}_BUFx2_0]
set net [$block findNet spare_${first}_tie_net]
$inst setDoNotTouch 0
$net setDoNotTouch 0
odb::dbInst_destroy $inst
$net setDoNotTouch 1
puts "case: spare_${first}_BUFx2_0 removed"

# Drive a new net from a NAND2 of the second cluster
set inst [$block findInst spare_${second}_NAND2x1_0]
$inst setDoNotTouch 0
[$inst findITerm Y] connect [odb::dbNet_create $block spare_${second}_used]
$inst setDoNotTouch 1
puts "case: spare_${second}_NAND2x1_0 output connected"

# Clear dont_touch on the third cluster's tie cell
[$block findInst spare_${third}_tie] setDoNotTouch 0
puts "case: spare_${third}_tie no longer dont_touch"
