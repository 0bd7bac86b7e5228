source scripts/checks/limits.tcl
set clock_insertion_max 0.2
