# Kit Liberty by corner

# Read every standard-cell flavor and the SRAM at one corner (SS, TT or FF)
# The SRAM view is typical only, so the same file serves every corner.
proc read_corner_liberty {corner} {
  if {$corner ni {SS TT FF}} {
    error "unknown corner $corner, expected SS, TT or FF"
  }
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set folder $flow_home/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {family ending} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend files $folder/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$ending
    }
  }
  lappend files $folder/fakeram7_256x256.lib
  foreach file $files {
    if {![file readable $file]} {
      error "missing Liberty file $file"
    }
    read_liberty $file
  }
  puts "liberty: [llength $files] files at $corner from $folder"
}
