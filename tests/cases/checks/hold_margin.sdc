# A hold uncertainty of 2 ns, longer than any clock to output delay here.
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 2.0 [get_clocks clk]
set_input_delay 1.0 -clock clk [get_ports data_in]
set_output_delay 1.0 -clock clk [get_ports data_out]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
