# Halo output counted from the clock edge

# Constrain one halo output from the ideal clock edge in place of the reference register
set_output_delay -clock clk -max 620 [get_ports {halo_w_out_pixel[2]}]
