# The functional budgets with the core's share of rnd_valid cut from 6.0 to
# 0.5 ns and of rnd_ready from 7.0 to 0.2 ns.
set lane_period 13.333
set_case_analysis 0 [get_ports scan_en]
source constraints/scd_lane/interface.sdc
set_input_delay -clock clk -max 0.5 [get_ports rnd_valid]
set_output_delay -clock clk -max 0.2 [get_ports rnd_ready]
