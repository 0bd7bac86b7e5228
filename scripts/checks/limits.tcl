# CLOCK TREE
set clock_insertion_max 6.0         ;# ns, clk pin to every flop and macro clock pin
set clock_lane_pin_max 2.5          ;# ns, clk pin to a lane's clock pin
set clock_lane_tree_max 3.5         ;# ns, a lane's clock pin to its flops
set clock_skew_max 0.8              ;# ns, over the same sinks
set clock_slew_max 0.150            ;# ns, every pin of a clock tree

# FLOORPLAN
set partition_utilization_min 49.0  ;# percent of the lane's core area
set partition_utilization_max 51.0
set lane_channel_max 30.0           ;# um between two lanes
