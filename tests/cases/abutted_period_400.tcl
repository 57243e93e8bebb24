# Pixel clock at 400 ps

# Define the clocks again at a period that the seams can't meet, and propagate them as before
set clk_period 400
source constraints/clocks.sdc
set_propagated_clock [all_clocks]
puts "abutted_timing: $corner: case clk period [format %.0f [expr {[[sta::find_clock clk] period] * 1e12}]] ps"
