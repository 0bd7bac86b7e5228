# The lane's clock and its input budgets, without any output delay.
create_clock -name clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_input_delay -clock clk -max 6.0 [get_ports {rnd_valid scan_en}]
set_input_delay -clock clk -min 0.0 [get_ports {rnd_valid scan_en}]
