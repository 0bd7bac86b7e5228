source scripts/checks/limits.tcl
set clock_skew_max 0.05
