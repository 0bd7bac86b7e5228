source scripts/checks/limits.tcl
set clock_lane_tree_max 0.01
