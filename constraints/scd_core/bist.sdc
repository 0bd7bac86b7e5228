# CLOCKS
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Memory BIST runs in functional clocking: the test clock mux selects pclk.
set_case_analysis 0 [get_ports test_mode]
# No scan shift during BIST.
set_case_analysis 0 [get_ports scan_en]
# The BIST select register holds 1 for the whole run, so every SRAM input
# mux passes the BIST engine.
set bist_select [get_pins u_mbist/select_reg/Q]
set_case_analysis 1 $bist_select

set apb_clock pclk
set constraints [file dirname [info script]]
source [file join $constraints ports.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]
