# CLOCKS
# In shift the pclk registers run on clk through the test clock mux, so clk
# is the only clock.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Test mode selects clk at the test clock mux and takes the resets from the pins.
set_case_analysis 1 [get_ports test_mode]
# Both resets are held inactive, so a shifted pattern never resets a domain.
set_case_analysis 1 [get_ports rst_n]
# presetn is held inactive for the same reason.
set_case_analysis 1 [get_ports presetn]

set apb_clock clk
source [file join [file dirname [info script]] ports.sdc]
