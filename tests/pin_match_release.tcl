# Pin match against the release views

set script [file normalize [info script]]
cd [file dirname [file dirname $script]]
source tests/run_logged.tcl

set out [expr {[info exists ::env(RELEASE_OUT)] ? $::env(RELEASE_OUT) : "build/checks/pin_match_release"}]
set table_file [expr {[info exists ::env(RELEASE_TABLE)] ? $::env(RELEASE_TABLE) : "$out.txt"}]
set models {ss tt ff ss_early tt_early ff_early}
set side [expr {[info exists ::env(RELEASE_SIDE)] ? $::env(RELEASE_SIDE) : ""}]

# Stop with a failure that names the cause
proc give_up {message} {
  global side
  puts "pin_match_release: [expr {$side eq "" ? "" : "$side: "}]$message"
  puts "pin_match_release: FAIL"
  exit 1
}

# Write one side's pins in file order, one line each
# A LEF pin line holds its direction, use and every shape as layer and corners in um. A Liberty line holds
# the port's direction, and a bus is followed by its bits.
if {$side ne ""} {
  set views $::env(RELEASE_VIEWS)
  set lef_file $views/tamworth_rms.lef
  set liberty_files [lmap model $models {string cat $views/tamworth_rms_$model.lib}]
  if {$side eq "block" && [info exists ::env(CHECK_CASE)]} {
    puts "pin_match_release: block: case $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
  }
  set lines {}

  # Read the abstract on the kit's technology
  set tech_lef [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lef/asap7_tech_1x_201209.lef
  foreach file [list $tech_lef $lef_file] {
    if {![file readable $file]} {
      give_up "cannot read $file"
    }
  }
  read_lef -tech $tech_lef
  read_lef -library $lef_file
  set master [[ord::get_db] findMaster tamworth_rms]
  if {$master eq "NULL"} {
    give_up "$lef_file has no macro tamworth_rms"
  }
  lappend lines [list size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  set count 0
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          {format %.3f [ord::dbu_to_microns $value]}]]
      }
    }
    lappend lines [list lef [$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]] \
      [lsort $shapes]]
    incr count
  }
  if {$count == 0} {
    give_up "$lef_file has no pins"
  }
  puts "pin_match_release: $side: $lef_file, $count pins"

  # Read each Liberty model's ports in the order of the file
  foreach model $models file $liberty_files {
    if {![file readable $file]} {
      give_up "cannot read the Liberty model $file"
    }
    if {[catch {read_liberty $file} message]} {
      give_up "$file: $message"
    }
    set library [sta::find_liberty tamworth_rms_$model]
    if {$library eq "NULL" || [set cell [$library find_liberty_cell tamworth_rms]] eq "NULL"} {
      give_up "$file has no cell tamworth_rms in a library tamworth_rms_$model"
    }
    set count 0
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      lappend lines [list liberty $model [get_name $port] [get_property $port direction]]
      incr count
      if {[$port is_bus]} {
        set bits [$port member_iterator]
        while {[$bits has_next]} {
          set bit [$bits next]
          lappend lines [list liberty $model [get_name $bit] [get_property $bit direction]]
        }
        $bits finish
      }
    }
    $ports finish
    if {$count == 0} {
      give_up "$file has no ports"
    }
    puts "pin_match_release: $side: $file, $count ports"
  }

  file mkdir $out
  set channel [open $out/$side.pins w]
  puts $channel [join $lines \n]
  close $channel
  exit 0
}

# Check both folders
foreach {name variable} {block CHECK_VIEWS release CHECK_RELEASE_VIEWS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up "$variable names no folder"
  }
  if {![file isdirectory $::env($variable)]} {
    give_up "$variable $::env($variable) is no folder"
  }
  dict set folders $name [file normalize $::env($variable)]
}
puts "pin_match_release: block views [dict get $folders block], release views [dict get $folders release]"

# Dump each side in a session of its own, since both define the same macro and libraries
file mkdir $out
set sides {}
dict for {name folder} $folders {
  file delete $out/$name.pins
  set ::env(RELEASE_SIDE) $name
  set ::env(RELEASE_VIEWS) $folder
  set ::env(RELEASE_OUT) [file normalize $out]
  if {![run_logged pin_match_release $out/$name.log [list openroad -no_init -no_splash -exit $script]]} {
    give_up "could not read the $name views"
  }
  if {![file readable $out/$name.pins]} {
    give_up "the $name session wrote no $out/$name.pins"
  }
  set channel [open $out/$name.pins]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  dict set sides $name $lines
}

# Sort each side's lines by view, keeping the order
proc by_view {lines} {
  set views {}
  foreach line $lines {
    switch -- [lindex $line 0] {
      size {
        dict set views size [lrange $line 1 end]
      }
      lef {
        dict set views lef [lindex $line 1] [lrange $line 2 end]
      }
      liberty {
        dict set views [lindex $line 1] [lindex $line 2] [lindex $line 3]
      }
      default {
        give_up "unread line $line"
      }
    }
  }
  return $views
}
set block [by_view [dict get $sides block]]
set release [by_view [dict get $sides release]]

# Compare size, then each view's pins and their order
set faults {}
set rows {}
if {[dict get $block size] ne [dict get $release size]} {
  lappend faults "size [join [dict get $block size] { x }] um, release [join [dict get $release size] { x }] um"
}
foreach view [concat lef $models] {
  set label [expr {$view eq "lef" ? "LEF" : "tamworth_rms_$view.lib"}]
  foreach name {block release} {
    if {![dict exists [set $name] $view]} {
      give_up "no $label pins on the $name side"
    }
  }
  set ours [dict get $block $view]
  set theirs [dict get $release $view]
  set differ 0
  foreach pin [lsort -dictionary -unique [concat [dict keys $ours] [dict keys $theirs]]] {
    if {![dict exists $ours $pin]} {
      lappend faults "$label: $pin is missing from the block"
      incr differ
    } elseif {![dict exists $theirs $pin]} {
      lappend faults "$label: $pin is not in the release"
      incr differ
    } elseif {[dict get $ours $pin] ne [dict get $theirs $pin]} {
      lappend faults "$label: $pin is [dict get $ours $pin], release [dict get $theirs $pin]"
      incr differ
    }
  }
  set order [expr {[dict keys $ours] eq [dict keys $theirs]}]
  if {!$order} {
    foreach pin [dict keys $ours] other [dict keys $theirs] {
      if {$pin ne $other} {
        lappend faults "$label: order differs first at $pin, release $other"
        break
      }
    }
  }
  set result [expr {$differ == 0 && $order ? "match" : "MISMATCH"}]
  lappend rows [format "%-26s %6d %6d %6d  %-5s  %s" $label [dict size $ours] [dict size $theirs] $differ \
    [expr {$order ? "same" : "moved"}] $result]
}

# Write the table
set verdict [expr {[llength $faults] == 0 ? "PASS" : "FAIL"}]
set channel [open $table_file w]
puts $channel "Tamworth-RMS pins against the release views"
puts $channel ""
puts $channel "Block views: [dict get $folders block]"
puts $channel "Release views: [dict get $folders release]"
puts $channel "Size: [join [dict get $block size] { x }] um, release [join [dict get $release size] { x }] um"
puts $channel "Each pin's shapes (layer and place), direction and use, and the order of the pins, must be equal."
puts $channel ""
puts $channel [format "%-26s %6s %6s %6s  %-5s  %s" View Block Release Differ Order Result]
foreach row $rows {
  puts $channel $row
  puts "pin_match_release: $row"
}
puts $channel ""
foreach fault $faults {
  puts $channel "MISMATCH $fault"
  puts "pin_match_release: MISMATCH $fault"
}
puts $channel "Verdict: $verdict"
close $channel
puts "pin_match_release: table written to $table_file"
puts "pin_match_release: $verdict, [llength $faults] differences in the abstract and [llength $models] Liberty models"
if {$verdict ne "PASS"} {
  exit 1
}
