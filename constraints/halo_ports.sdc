# West and east halo links

set outside [at_mean_arrival clk]
set halo_inputs [get_ports {halo_w_in_* halo_e_in_*}]
set halo_outputs [get_ports {halo_w_out_* halo_e_out_*}]

# Each side of the abutment may spend its halo share of the cycle, 350 ps at 1,000 ps and 250 ps at
# 833 ps. Writing the neighbor's share as the period less this side's share and 30 ps of uncertainty
# (620 ps at 1,000 ps) holds this side to its own share.
set neighbor_share [expr {$clk_period - $halo_share - 30}]
set_input_delay {*}$outside -max $neighbor_share $halo_inputs
set_output_delay {*}$outside -max $neighbor_share $halo_outputs

# Neighboring instances' clocks may arrive 50 ps apart. The output side holds its data 50 ps past the
# mean clock arrival and the input side takes data from that arrival on, so the two cover the skew once.
# Outputs carry it because their paths have over 100 ps of setup to spare at SS, and inputs have less.
set_input_delay {*}$outside -min 0 $halo_inputs
set_output_delay {*}$outside -min -50 $halo_outputs
