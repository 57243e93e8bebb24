# Scan chain list

# Trace the chains of a stage's database and write their order for the scan shift simulation
set database [expr {[info exists ::env(SCAN_ODB)] ? $::env(SCAN_ODB) : "6_final.odb"}]
read_db $::env(RESULTS_DIR)/$database
source [file join [file dirname [info script]] scan.tcl]
scan_write $::env(WORK_HOME)/scan_chains.txt $database

# Fail on a chain that does not run from its own scan input through flops of one clock
set failures 0
set index 0
foreach entry [scan_trace] {
  lassign $entry clock flops inversions start
  set clocks [lsort -unique [lmap inst $flops {clock_port $inst}]]
  puts "scan: chain $index, [llength $flops] flops on $clocks, from $start"
  if {$start ne "scan_in\[$index\]" || [llength $clocks] != 1 || [llength $flops] == 0} {
    puts "scan: chain $index is broken"
    incr failures
  }
  incr index
}
if {$failures > 0} {
  exit 1
}
