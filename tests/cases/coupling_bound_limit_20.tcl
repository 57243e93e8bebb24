# Limit of 20 ps

# Judge a block that is run without a limit against 20 ps. ECO 1's block keeps 11.0 ps of hold across
# the seams under the bound, so the seams fail here beside the block's own classes.
set limit 20
puts "coupling_bound: case: limit $limit ps"
