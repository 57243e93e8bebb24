# Setup repair in flavor order

# With VT_ORDER set, every setup repair of the stage runs twice: first with SLVT barred, so that a path
# that LVT, sizing or buffering can close takes no SLVT, then with every flavor for the paths left. The
# repair's own Vt move takes the fastest flavor that it may use, which gave the grade of release 1.3
# 8.13% SLVT and 1.11% LVT.
if {[info exists ::env(VT_ORDER)] && $::env(VT_ORDER) && [info commands repair_timing_in_any_flavor] eq ""} {
  rename repair_timing repair_timing_in_any_flavor

  proc repair_timing {args} {
    if {"-recover_power" in $args || ("-hold" in $args && "-setup" ni $args)} {
      return [repair_timing_in_any_flavor {*}$args]
    }
    set fast [get_lib_cells */*_ASAP7_75t_SL]
    set first [lsearch -all -inline -not -exact $args -hold]
    if {"-setup" ni $first} {
      lappend first -setup
    }
    set_dont_use $fast
    puts [format "vt order: setup repair without SLVT, setup %.1f ps" [sta::worst_slack -max]]
    repair_timing_in_any_flavor {*}$first
    unset_dont_use $fast
    set_dont_use $::env(DONT_USE_CELLS)
    puts [format "vt order: setup repair with every flavor, setup %.1f ps" [sta::worst_slack -max]]
    return [repair_timing_in_any_flavor {*}$args]
  }
}
