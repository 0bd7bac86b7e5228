create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_input_delay 1.0 -clock clk [get_ports data_in]
set_output_delay 1.0 -clock clk [get_ports data_out]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# A bound on a register that the core does not hold.
set_max_delay 5.0 -from [get_cells u_missing_reg] -to [get_clocks clk]
