# Weak clock leaf buffer

# Swap the leaf buffer of the flop with the worst clock slew on release 1.2's block for a BUFx2, which
# can't drive its leaf within the slew limit
set pin [get_pins {g_hyp[1].u_homog.difference[15]$_DFF_P_/CLK}]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set buffer [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
puts "clock_tree: $corner: case [$buffer getName] from [[$buffer getMaster] getName] to BUFx2_ASAP7_75t_R"
$buffer swapMaster $weak
