# Legalization reach

# Widen every legalization of this stage
# The tree builder and the repair steps can drop a buffer over an SRAM, more than the default
# 100 rows from a free row, and the stage scripts call detailed_placement without a reach.
if {[info commands detailed_placement_stock] eq ""} {
  rename detailed_placement detailed_placement_stock
  proc detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args -max_displacement {1000 400}
    }
    detailed_placement_stock {*}$args
  }
}
