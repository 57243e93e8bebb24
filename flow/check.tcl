# Placement checks

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "3_place.odb"}]
set failures 0

# Report one check
proc flow_check {ok what} {
  global failures
  if {$ok} {
    puts "ok    $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$database
puts "check: $::env(RESULTS_DIR)/$database"

# Read the constraints and catch names that match nothing
utl::redirectStringBegin
set read_failed [catch {read_sdc $::env(FLOW_SDC)} read_error]
set messages [utl::redirectStringEnd]
set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no objects).*$} $messages]
flow_check [expr {!$read_failed}] "constraints read ([expr {$read_failed ? $read_error : $::env(FLOW_SDC)}])"
flow_check [expr {[llength $unmatched] == 0}] "every name in the constraints matches ([join $unmatched {; }])"

# Look for unconstrained endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_report [utl::redirectStringEnd]
set unconstrained 0
if {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $setup_report -> unconstrained]
    && [string match -nocase *unconstrained* $setup_report]} {
  set unconstrained unread
}
flow_check [expr {$unconstrained eq "0"}] "no unconstrained endpoints ($unconstrained)"
if {$unconstrained ne "0"} {
  puts $setup_report
}

# Check the SRAMs' placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  flow_check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
  flow_check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax]
    && [$box yMax] <= [$core yMax]}] "$name lies inside the core"
  flow_check [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name is on the manufacturing grid"
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      flow_check 0 "$name clear of [$other getName]"
    }
  }
}

# Check the cells' placement
set placement_failed [catch {check_placement -verbose} placement_error]
flow_check [expr {!$placement_failed}] "cells placed legally [expr {$placement_failed ? $placement_error : ""}]"

# Check that every supply pin is on its net and every net reaches the grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
flow_check [expr {$loose == 0}] "every supply pin connected ($loose loose)"
foreach net {VDD VSS} {
  set grid_failed [catch {check_power_grid -net $net} grid_error]
  flow_check [expr {!$grid_failed}] "$net grid reaches every cell [expr {$grid_failed ? $grid_error : ""}]"
}

if {$failures > 0} {
  puts "flow check FAILED: $failures"
  exit 1
}
puts "flow check passed"
