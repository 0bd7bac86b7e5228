# CLOCKS
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional operation: the test clock mux selects pclk and the reset
# synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# No scan shift in functional operation.
set_case_analysis 0 [get_ports scan_en]

set apb_clock pclk
set constraints [file dirname [info script]]
source [file join $constraints ports.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]
