# Power report at another period than the simulation's

# Define the pixel clock again at 500 ps, as a report at the wrong grade would time it
create_clock -name clk -period 500 [get_ports clk]
set_propagated_clock [get_clocks clk]
