# Power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and top straps
# M2 to M7 are left to signals, so the rails are joined straight to the M9 straps by single-column via
# stacks, each of which blocks about one track on the layers that it crosses.
# A strap of each net every 4.32 um crosses every row of an SRAM pin channel that is 3.5 um or wider.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 1.36 -pitch 4.32 -offset 1.08 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# M8 straps
# The M8 straps form a grid of their own that joins only the M9 straps. Put in the rail grid, they stop
# pdngen from building any M2 to M9 stack (PDN-0179).
# Each strap is 0.36 um wide and centered on a rail of its own net, with a VSS rail every 2.16 um and a
# VDD rail 0.81 um above it, so the other net's stacks pass 0.05 um beside it and no track of M2 to M7
# is taken. pdngen keeps the straps off the SRAMs and their halos, so above the cell rows they remain
# only in the pin channels.
# Each strap meets an M9 strap where a rail's stack also does, with the stack's V8 cut at the middle of
# the crossing. The M8 to M9 vias are one column wide, so that their middle cut falls on the stack's;
# with full arrays, the crossings where an SRAM halo cuts a strap short gave 342 pairs of V8 cuts under
# the 57 nm spacing (58 V8.S.1-2 and 12 V8.W.1 markers in sign-off). flow/pdn_vias.tcl mends the rest.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 0.36 -spacing 0.45 -pitch 2.16 -offset 0.54 -starts_with GROUND
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114 -max_columns 1

# SRAM supply stripes
# The SRAMs' M4 stripes run east to west, so they are joined to the M9 straps that cross them.
# The halo below the SRAMs is 2.0 um, not the 2.16 um of the rows, so that the VSS rail on the top row
# boundary keeps its stacks. With the full halo that rail was joined only in the pin channels, and the
# top row under each SRAM had the block's worst VSS drop (1.66%).
define_pdn_grid -macro -cells fakeram7_256x256 -name sram -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) 2.0 $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}
