# A 0.5 ns clock, which no register to register path here can meet.
create_clock -name clk -period 0.5 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_input_delay 0.1 -clock clk [get_ports data_in]
set_output_delay 0.1 -clock clk [get_ports data_out]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
