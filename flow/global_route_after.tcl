# After global route

# Restore the SRAM clock pins' hold uncertainty to the clock's own
unset_clock_uncertainty -hold $::sram_clock_pins
puts "global route: SRAM clock pins back to the clock's hold uncertainty"
