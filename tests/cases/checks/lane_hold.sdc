# The functional budgets with rnd_valid held for 3 ns after the lane's clock,
# longer than the core's path to it at ff.
set lane_period 13.333
set_case_analysis 0 [get_ports scan_en]
source constraints/scd_lane/interface.sdc
set_input_delay -clock clk -min 3.0 [get_ports rnd_valid]
