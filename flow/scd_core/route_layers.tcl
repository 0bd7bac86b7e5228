# LAYERS
# The lanes block met1 to met4 over their whole outline, so signals between
# the west and east columns cross in the lane channels, the south strip or
# on met5. Met5 carries the power straps and keeps most of its tracks for
# them.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_global_routing_layer_adjustment met5 0.7

# Met1 and met3 keep the stock reserve of 0.2. The stack-crossing nets run
# on them in the lane channels, and at 0.3, with the channels' repeater
# rows, global route ended with 352 overflows at the channels' ends
# (core-g11); at 0.2 it needed 11 rounds to clear.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met3 0.2

# East of the lanes every north-south route runs in the 160 um spine, and at
# 0.3 global route wanted about 120% of its met2 and met4 tracks there. Met4
# carries no cell pins and its straps count as blockages already, so it keeps
# every track. Met2 keeps the stock reserve of 0.2 for pin access.
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met4 0.0
