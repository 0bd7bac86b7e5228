# CLOCK TREE
set clock_insertion_max 6.0         ;# ns, clk pin to every flop and macro clock pin
set clock_skew_max 0.8              ;# ns, over the same sinks
set clock_slew_max 0.150            ;# ns, every pin of a clock tree

# FLOORPLAN
set partition_utilization_max 50.0  ;# percent of the lane's core area
set lane_channel_max 30.0           ;# um between two lanes
