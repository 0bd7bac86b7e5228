# data_in may change 0.2 ns after the clock edge at the port. The clock
# reaches u_core_reg 0.10 ns after the port at ff and 0.25 ns at ss, so the
# register misses hold at ss alone.
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_input_delay -max 1.0 -clock clk [get_ports data_in]
set_input_delay -min 0.2 -clock clk [get_ports data_in]
set_output_delay 1.0 -clock clk [get_ports data_out]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
