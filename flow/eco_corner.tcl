# Hold repair under the coupling bound at one corner
#
# The ECO round runs this in a session of its own for each corner, because a port delay can't be a
# number per corner in a session that holds two. The session loads the kit at ECO_CORNER (SS or FF),
# the database ECO_IN, the flow's constraints with every port's outside at the nominal mean clock
# arrival that ECO_MEANS gives for this corner ({clock ps ...}), and the bound's parasitics: the early
# paths from ECO_SPEF with the coupling removed and the late ones from ECO_SPEF_LATE. It repairs hold
# with ECO_HOLD_MARGIN ps of margin, adds at most enough hold buffers to reach ECO_HOLD_BUFFER_LIMIT in
# the block, repairs setup under the bound where ECO_SETUP_UNDER_BOUND names the corner, and writes the
# database to ECO_OUT and its edits to ECO_OUT_EDITS. With ECO_REPORT_ONLY it only reports.

set here [file dirname [file normalize [info script]]]
source [file join [file dirname $here] tests corner_liberty.tcl]
source [file join $here fixed_arrival.tcl]
source [file join $here eco_edits.tcl]

set report_only [expr {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)}]
foreach name {ECO_CORNER ECO_IN ECO_MEANS ECO_SPEF ECO_SPEF_LATE ECO_HOLD_MARGIN ECO_HOLD_BUFFER_LIMIT ECO_OUT ECO_OUT_EDITS} {
  if {$report_only && $name in {ECO_OUT ECO_OUT_EDITS}} {
    continue
  }
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco corner: $name is not set"
  }
}
set corner $::env(ECO_CORNER)
set label "eco corner $corner"

# Load the kit at this corner, the block and the constraints with the ports at the fixed arrival
read_corner_liberty $corner
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
hold_ports_at $::env(ECO_MEANS)
read_sdc $::env(FLOW_SDC)
if {[dict size $::fixed_shifted] == 0} {
  error "$label: no port delay was put at a fixed arrival"
}
dict for {key count} $::fixed_shifted {
  puts "$label: $count $key commands at the fixed arrival"
}
set_propagated_clock [all_clocks]

# Read the bound: the coupling removed for early paths, and the late copy
read_spef -min -coupling_reduction_factor 0 $::env(ECO_SPEF)
read_spef -max $::env(ECO_SPEF_LATE)

# Apply the edits of the corners repaired before this one
# They come after the parasitics, so that every net that they leave alone keeps its extracted wires
# and the SPEF is read against the netlist that it was written from.
if {[info exists ::env(ECO_EDITS_BEFORE)]} {
  foreach edits $::env(ECO_EDITS_BEFORE) {
    source $edits
    puts "$label: applied $edits"
  }
}

# Count what fails and the hold buffers that the block has
proc hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}
proc report_bound {label when} {
  puts [format "%s: %s, setup %.1f ps, hold %.1f ps, %d hold endpoints below 0, %d hold buffers" $label $when \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::endpoint_violation_count min] [hold_buffers]]
}
report_bound $label "before the repair"

# Repair hold within the buffer limit, unless the round only reports
if {$report_only} {
  exit
}
set allowed [expr {$::env(ECO_HOLD_BUFFER_LIMIT) - [hold_buffers]}]
set snapshot [eco_snapshot]
set_dont_use $::env(DONT_USE_CELLS)
if {$allowed > 0 && [sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  set cells [llength [[ord::get_db_block] getInsts]]
  set percent [expr {100.0 * $allowed / $cells}]
  puts [format "$label: at most %d hold buffers, %.3f%% of %d cells" $allowed $percent $cells]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $percent
} else {
  puts "$label: no repair, $allowed hold buffers left under the limit"
}
report_bound $label "after the repair"

# Take out the new hold buffers beyond the limit, those with the most hold slack through them first
# The repair's -max_buffer_percent counts its insertions, not the cells, and let 429 cells in where
# 422 were allowed.
proc trim_hold_buffers {label limit cells_before} {
  set block [ord::get_db_block]
  set removed 0
  while {[hold_buffers] > $limit} {
    set best ""
    set best_slack ""
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![regexp {^hold[0-9]+$} $name] || [dict exists $cells_before $name]} {
        continue
      }
      set slack [get_property [get_pins $name/Y] slack_min]
      if {$best eq "" || $slack > $best_slack} {
        set best $name
        set best_slack $slack
      }
    }
    if {$best eq ""} {
      error "$label: [hold_buffers] hold buffers and none of them new, against the limit of $limit"
    }
    remove_buffers [get_cells $best]
    incr removed
  }
  if {$removed > 0} {
    puts "$label: took out $removed new hold buffers to keep $limit"
  }
}
trim_hold_buffers $label $::env(ECO_HOLD_BUFFER_LIMIT) [lindex $snapshot 0]
report_bound $label "within the limit"

# Repair setup under the bound too, where ECO_SETUP_UNDER_BOUND names this corner
# The flavor order of the flow holds: SLVT comes last.
if {[info exists ::env(ECO_SETUP_UNDER_BOUND)] && $corner in $::env(ECO_SETUP_UNDER_BOUND)} {
  source [file join $here vt_order.tcl]
  repair_timing -setup -setup_margin 0 -repair_tns 100
  report_bound $label "after the setup repair"
}

# Write the edits and the database
set counts [eco_write_edits $snapshot $::env(ECO_OUT_EDITS)]
puts "$label: edits $counts"
write_db $::env(ECO_OUT)
