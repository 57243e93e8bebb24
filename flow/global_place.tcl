# Global placement

# Unlock the port registers held beside their pins, so that legalization can move them
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}

# Stitch the scan chains once the flops have their places
source [file join [file dirname [info script]] scan.tcl]
scan_stitch
scan_write $::env(WORK_HOME)/scan_chains.txt "global placement"
source [file join [file dirname [info script]] spares.tcl]
