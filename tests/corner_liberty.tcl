# Kit Liberty by corner

# Read every standard-cell flavor and the SRAM at one corner (SS, TT or FF)
# The SRAM view is typical only, so the same file serves every corner.
#
# With a folder as second argument, the sequential files are read from copies written there, in
# which the clock gates' clock-to-GCLK arc has no "when" condition. The kit conditions that arc on
# "(ENA) + (!ENA * SE)", and where case analysis holds SE at 1 (the shift mode holds test_mode,
# and with it every gate's SE, at 1), OpenSTA passes no clock through the gate, so the registers
# behind it go untimed. The sign-off times them. Func mode leaves ENA free, so the condition is
# never constant there and the copies change nothing.
proc read_corner_liberty {corner {ungated_folder ""}} {
  if {$corner ni {SS TT FF}} {
    error "unknown corner $corner, expected SS, TT or FF"
  }
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set folder $flow_home/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {family ending} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      set file $folder/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$ending
      if {$family eq "SEQ" && $ungated_folder ne ""} {
        set file [write_ungated_copy $file $ungated_folder]
      }
      lappend files $file
    }
  }
  lappend files $folder/fakeram7_256x256.lib
  foreach file $files {
    if {![file readable $file]} {
      error "missing Liberty file $file"
    }
    read_liberty $file
  }
  set note [expr {$ungated_folder eq "" ? "" : ", clock gates' arcs unconditioned"}]
  puts "liberty: [llength $files] files at $corner from $folder$note"
}

# Copy one sequential file into the folder without the condition on each clock gate's
# clock-to-GCLK arc, and return the copy's path
# Each of the kit's ten ICG cells has one such arc; any other count stops the session.
proc write_ungated_copy {file folder} {
  if {![file readable $file]} {
    error "missing Liberty file $file"
  }
  file mkdir $folder
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set pin ""
  set in_timing 0
  set removed 0
  set gates 0
  foreach line $lines {
    if {[regexp {^\s*cell \(ICG} $line]} {
      incr gates
    }
    if {[regexp {^\s*pin \((\w+)\)} $line -> name]} {
      set pin $name
      set in_timing 0
    } elseif {[regexp {^\s*timing \(\)} $line]} {
      set in_timing 1
    } elseif {[regexp {^\s*internal_power \(\)} $line]} {
      set in_timing 0
    }
    if {$pin eq "GCLK" && $in_timing && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
      incr removed
      continue
    }
    lappend kept $line
  }
  if {$gates == 0 || $removed != $gates} {
    error "[file tail $file]: removed $removed clock gate conditions for $gates ICG cells"
  }
  set copy $folder/[file tail $file]
  set channel [open $copy.part w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  file rename -force $copy.part $copy
  return $copy
}
