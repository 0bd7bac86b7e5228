# The functional clock with scan_en left free, so that repair
# also sees the shift paths, the reset bypass and their hold. Every SDC here
# is read from the project root.
set clk_period 13.333
set lane_period $clk_period

source constraints/scd_lane/interface.sdc

# SCAN ENABLE
# scan_en changes only between shift cycles of 40 ns, three functional
# periods, so its fanout tree is timed against that.
set_multicycle_path 3 -setup -from [get_ports scan_en]
set_multicycle_path 2 -hold -from [get_ports scan_en]
