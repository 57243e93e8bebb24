# Power by kind of cell and Vt flavor

set launch_folder [pwd]
cd [file dirname [file dirname [file normalize [info script]]]]
source tests/corner_liberty.tcl
set report_name power_split
source flow/report_settings.tcl

set step [expr {[info exists ::env(POWER_STEP)] ? $::env(POWER_STEP) : ""}]
if {$step ni {workload SS TT FF}} {
  give_up "POWER_STEP must be workload, SS, TT or FF, not '$step'"
}
set odb [setting POWER_ODB build/flow/results/6_final.odb]
set signoff [setting POWER_SIGNOFF build/signoff/tamworth_rms]
set out [setting POWER_OUT build/power_split]

# Read the block with the corner's Liberty (TT for the workload)
if {![file readable $odb]} {
  give_up "cannot read the database $odb"
}
if {[catch {read_corner_liberty [expr {$step eq "workload" ? "TT" : $step}]} message]} {
  give_up $message
}
if {[catch {read_db $odb} message]} {
  give_up "$odb: $message"
}
set block [ord::get_db_block]
puts "power_split: database $odb"

# Kinds of cell
# The clock network is every cell reached from a clock port through buffers, inverters and clock gates,
# as the sign-off's clock group counts it. Registers are the kit's flip-flops and latches, hold buffers
# the cells that the flow's hold repair names hold followed by a number, spares the unused gates and
# ties of the spare clusters, and SRAMs the macros.
set kinds {clock registers combinational hold spares srams}
set kind_labels {clock "Clock network" registers Registers combinational "Combinational logic" \
  hold "Hold buffers" spares "Spare cells" srams SRAMs}
set kind_of [dict create]
set nets {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    give_up "no clock port $port"
  }
  lappend nets [$bterm getNet]
}
set seen [dict create]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || ![regexp {^(BUF|INV|ICG|HB|CKINV)} $master]} {
      continue
    }
    if {[string match ICG* $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    dict set kind_of [$inst getName] clock
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[sta::find_liberty_cell $master] eq "NULL"} {
    continue
  }
  incr cells
  if {[dict exists $kind_of $name]} {
    continue
  }
  if {[$inst isBlock]} {
    dict set kind_of $name srams
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} {
    dict set kind_of $name registers
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    dict set kind_of $name hold
  } elseif {[string match spare_* $name]} {
    dict set kind_of $name spares
  } else {
    dict set kind_of $name combinational
  }
}
puts "power_split: $cells cells with a Liberty view"

# Return the Vt flavor of a cell, from the kit's name ending
proc flavor {master} {
  if {[string match *_ASAP7_75t_SL $master]} {
    return SLVT
  } elseif {[string match *_ASAP7_75t_L $master]} {
    return LVT
  } elseif {[string match *_ASAP7_75t_R $master]} {
    return RVT
  }
  return macro
}

# Format watts as milliwatts
proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

file mkdir $out
if {$step eq "workload"} {
  # Split the sign-off's table of instance power
  set table $signoff/power/instances.tsv
  set report $signoff/report.json
  foreach file [list $table $report] {
    if {![file readable $file]} {
      give_up "cannot read $file"
    }
  }
  set channel [open $table]
  set header [gets $channel]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    close $channel
    give_up "$table has an unknown header: $header"
  }
  set sums [dict create]
  set counts [dict create]
  set rows 0
  set physical 0
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      close $channel
      give_up "$table: cannot read the line '$line'"
    }
    lassign $fields name master internal switching leakage total
    # The table gives the timer's names, the database escapes brackets
    set name [string map {\[ \\[ \] \\]} $name]
    if {![dict exists $kind_of $name]} {
      # Cells without a Liberty view (taps, fill) must carry no power
      if {[$block findInst $name] eq "NULL" || $total != 0.0} {
        close $channel
        give_up "$table gives $name ($master) $total W, and the database has no such cell with a Liberty view"
      }
      incr physical
      continue
    }
    set kind [dict get $kind_of $name]
    foreach part {internal switching leakage total} {
      dict set sums $kind $part [expr {([dict exists $sums $kind $part] ? [dict get $sums $kind $part] : 0.0) + [set $part]}]
    }
    dict incr counts $kind
    incr rows
  }
  close $channel
  if {$rows != $cells} {
    give_up "$table has $rows instances, the database $cells cells with a Liberty view"
  }

  # Check the sums against the sign-off's groups
  # Hold buffers belong to its combinational group.
  set channel [open $report]
  set json [read $channel]
  close $channel
  # The sign-off's SRAM group adds a fixed power per SRAM (power.macro_mw) to what the SRAM's Liberty
  # gives, so the SRAM row takes the sign-off's figure, and the total is checked with it.
  if {![regexp {"macro_power_mw": ([-0-9.e+]+)} $json -> macro_mw]} {
    give_up "$report has no macro_power_mw"
  }
  set liberty_srams [dict get $sums srams total]
  dict set sums srams total [expr {$macro_mw * 1e-3}]
  puts [format "power_split: srams %.4f mW from their Liberty view, %.4f mW with the sign-off's fixed SRAM power" \
    [expr {$liberty_srams * 1e3}] $macro_mw]
  set groups {clock clock_power_mw registers sequential_power_mw combinational combinational_power_mw total power_mw}
  set total 0.0
  foreach kind $kinds {
    set total [expr {$total + [dict get $sums $kind total]}]
  }
  foreach {kind key} $groups {
    if {![regexp "\"$key\": (\[-0-9.e+\]+)" $json -> figure]} {
      give_up "$report has no $key"
    }
    set mine [switch $kind {
      total {expr {$total * 1e3}}
      combinational {expr {([dict get $sums combinational total] + [dict get $sums hold total]) * 1e3}}
      default {expr {[dict get $sums $kind total] * 1e3}}
    }]
    if {abs($mine - $figure) > 0.001 * abs($figure) + 1e-6} {
      give_up [format "%s sums to %.4f mW, the sign-off's %s is %.4f mW" $kind $mine $key $figure]
    }
    puts [format "power_split: %s %.4f mW, the sign-off's %s %.4f mW" $kind $mine $key $figure]
  }

  # Write the table
  set file $out/workload.csv
  set channel [open $file w]
  puts $channel "kind,cells,internal_mw,switching_mw,leakage_mw,total_mw,share_pct"
  foreach kind $kinds {
    puts $channel [join [list $kind [dict get $counts $kind] [mw [dict get $sums $kind internal]] \
      [mw [dict get $sums $kind switching]] [mw [dict get $sums $kind leakage]] [mw [dict get $sums $kind total]] \
      [format %.1f [expr {100.0 * [dict get $sums $kind total] / $total}]]] ,]
  }
  puts $channel [join [list total $rows "" "" "" [mw $total] 100.0] ,]
  close $channel
  puts "power_split: workload at TT from $table, $physical cells without a Liberty view and without power left out"
  foreach kind $kinds {
    puts [format "power_split: %-20s %6d cells %8s mW (internal %s, switching %s, leakage %s)" \
      [dict get $kind_labels $kind] [dict get $counts $kind] [mw [dict get $sums $kind total]] \
      [mw [dict get $sums $kind internal]] [mw [dict get $sums $kind switching]] [mw [dict get $sums $kind leakage]]]
  }
  puts [format "power_split: %-20s %6d cells %8s mW" Total $rows [mw $total]]
  puts "power_split: wrote $file"
  puts "power_split: PASS"
  exit 0
}

# Read each cell's leakage from the kit's Liberty
# Each cell gives its leakage by state and, without a condition, as the mean over its states. The
# timer weighs the states as if every pin were independent, which halves a buffer's leakage, since its
# output follows its input, so the tables take the mean value that the kit states.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set cell_leakage [dict create]
foreach vt {RVT LVT SLVT} {
  set files {}
  foreach {family ending} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend files $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_${family}_${vt}_${step}_nldm_$ending
  }
  foreach file $files {
    if {![file readable $file]} {
      give_up "cannot read $file"
    }
    set text [expr {[string match *.gz $file] ? [exec zcat $file] : [exec cat $file]}]
    if {![regexp {leakage_power_unit : "1pW"} $text]} {
      give_up "$file does not give leakage in pW"
    }
    set starts [regexp -all -indices -inline {\n  cell \((\w+)\)} $text]
    set count [expr {[llength $starts] / 2}]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $starts [expr {2 * $index}]] from
      set name [string range $text {*}[lindex $starts [expr {2 * $index + 1}]]]
      set to [expr {$index + 1 < $count ? [lindex $starts [expr {2 * $index + 2}] 0] : [string length $text]}]
      set body [string range $text $from $to]
      if {![regexp {leakage_power \(\) \{\s*value : ([-0-9.e+]+);\s*related_pg_pin : VDD;\s*\}} $body -> value]} {
        give_up "$file gives $name no leakage without a condition"
      }
      dict set cell_leakage $name [expr {$value * 1e-12}]
    }
  }
}
puts "power_split: leakage of [dict size $cell_leakage] cells read at $step"

# Sum the leakage by kind and flavor
# The timer's own figure, which weighs the states, is printed beside it.
set ::clock_tree_built 1
if {[catch {read_sdc constraints/func.sdc} message]} {
  give_up "constraints/func.sdc: $message"
}
set_propagated_clock [all_clocks]
set scene [lindex [sta::scenes] 0]
set leakage [dict create]
set counts [dict create]
set timer_total 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $kind_of $name]} {
    continue
  }
  set kind [dict get $kind_of $name]
  if {$kind eq "srams"} {
    continue
  }
  set master [[$inst getMaster] getName]
  set vt [flavor $master]
  if {$vt eq "macro"} {
    give_up "$name ($master) has no Vt flavor in its name"
  }
  if {![dict exists $cell_leakage $master]} {
    give_up "no leakage read for $master"
  }
  set value [dict get $cell_leakage $master]
  set power [sta::instance_power [sta::find_instance $name] $scene]
  if {[llength $power] != 4} {
    give_up "instance_power of $name gave '$power'"
  }
  set timer_total [expr {$timer_total + [lindex $power 2]}]
  dict set leakage $kind $vt [expr {([dict exists $leakage $kind $vt] ? [dict get $leakage $kind $vt] : 0.0) + $value}]
  dict incr counts "$kind $vt"
}
set file $out/leakage_$step.csv
set channel [open $file w]
puts $channel "kind,vt,cells,leakage_mw"
set flavors {RVT LVT SLVT}
set by_vt [dict create]
set cells_by_vt [dict create]
set total 0.0
foreach kind $kinds {
  if {$kind eq "srams"} {
    continue
  }
  set line [format "power_split: %s %-20s" $step [dict get $kind_labels $kind]]
  foreach vt $flavors {
    set value [expr {[dict exists $leakage $kind $vt] ? [dict get $leakage $kind $vt] : 0.0}]
    set count [expr {[dict exists $counts "$kind $vt"] ? [dict get $counts "$kind $vt"] : 0}]
    puts $channel [join [list $kind $vt $count [format %.4f [expr {$value * 1e3}]]] ,]
    dict set by_vt $vt [expr {([dict exists $by_vt $vt] ? [dict get $by_vt $vt] : 0.0) + $value}]
    dict incr cells_by_vt $vt $count
    set total [expr {$total + $value}]
    append line [format "  %s %5d cells %.4f mW" $vt $count [expr {$value * 1e3}]]
  }
  puts $line
}
set line [format "power_split: %s %-20s" $step "All standard cells"]
foreach vt $flavors {
  append line [format "  %s %5d cells %.4f mW" $vt [dict get $cells_by_vt $vt] [expr {[dict get $by_vt $vt] * 1e3}]]
  puts $channel [join [list all $vt [dict get $cells_by_vt $vt] [format %.4f [expr {[dict get $by_vt $vt] * 1e3}]]] ,]
}
puts $line
puts $channel [join [list all all [tcl::mathop::+ {*}[dict values $cells_by_vt]] [format %.4f [expr {$total * 1e3}]]] ,]
close $channel
puts [format "power_split: %s standard-cell leakage %.4f mW (the timer's state-weighted figure %.4f mW)" $step \
  [expr {$total * 1e3}] [expr {$timer_total * 1e3}]]
puts "power_split: wrote $file"
puts "power_split: PASS"
exit 0
