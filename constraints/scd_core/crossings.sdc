# CLOCK CROSSINGS
# Settings words and the BIST request cross from pclk through two-flop
# synchronizers. One clk period is less than the synchronizer's settling time.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The presetn release flips the toggle one pclk cycle before the first write
# can change the words. The core loads within three clk cycles of the
# toggle's arrival, so the toggle gets 5 ns and the words still hold their
# reset values at that load.
set_max_delay 5.0 -ignore_clock_latency -from [get_cells u_regs/reg_toggle_reg] -to [get_clocks clk]
# pclk and clk are asynchronous, so the crossing has no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Status, counters and the BIST acknowledge cross to pclk by handshake. The
# bound is one clk period, well inside one pclk period.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# pclk and clk are asynchronous, so the crossing has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
