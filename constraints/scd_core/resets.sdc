# RESETS
# rst_n is asynchronous. It reaches the reset synchronizer, and in test mode
# every clk register, so it keeps a bound of one clk period.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_n]
# Assertion of rst_n is asynchronous, so it has no removal check.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and reaches the APB registers, bounded as rst_n.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports presetn]
# Assertion of presetn is asynchronous, so it has no removal check.
set_false_path -hold -from [get_ports presetn]
