# Clocks

# Pixel clock
create_clock -name clk -period $clk_period [get_ports clk]

# Control ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
