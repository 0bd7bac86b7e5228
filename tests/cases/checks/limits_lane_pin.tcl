source scripts/checks/limits.tcl
set clock_lane_pin_max 0.01
