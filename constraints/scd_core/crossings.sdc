# CLOCK CROSSINGS
# Settings words and the BIST request cross from pclk through two-flop
# synchronizers. One clk period is less than the synchronizer's settling time.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# pclk and clk are asynchronous, so the crossing has no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Status, counters and the BIST acknowledge cross to pclk by handshake. The
# bound is one clk period, well inside one pclk period.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# pclk and clk are asynchronous, so the crossing has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
