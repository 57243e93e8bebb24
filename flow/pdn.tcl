# Power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and top straps
# M2 to M7 are left to signals, so the rails are joined straight to the M9 straps by single-column via
# stacks, each of which blocks about one track on the layers that it crosses. M8 carries no straps,
# because pdngen reads M2 rails under a parallel M8 grid as unconnected channels (PDN-0179).
# A strap of each net every 4.32 um crosses every row of an SRAM pin channel that is 3.5 um or wider.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 1.36 -pitch 4.32 -offset 1.08 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# SRAM supply stripes
# The SRAMs' M4 stripes run east to west, so they are joined to the M9 straps that cross them.
define_pdn_grid -macro -cells fakeram7_256x256 -name sram -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2
