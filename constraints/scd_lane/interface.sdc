# Lane clock and port budgets, shared by every mode. The mode file sets
# lane_period and its case analysis before sourcing this file. The delays
# are derived in the lane port budget document (Derivation, Hold).

set clock_port [get_ports clk]

# CLOCK
create_clock -name clk -period $lane_period $clock_port
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
# Views are written without driving cells, which write_timing_model would
# otherwise count into every arc.
set input_ports [all_inputs -no_clocks]
set output_ports [all_outputs]
if {![info exists ::scd_view] || !$::scd_view} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_port
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $input_ports
}
set_load 0.010 $output_ports

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ROUND LOAD, FROM INGEST
set round_ports [get_ports {rnd_valid rnd_data[*]}]
set_input_delay {*}$outside -max 6.0 $round_ports
set_input_delay {*}$outside -min 0.0 $round_ports
set_output_delay {*}$outside -max 7.0 [get_ports rnd_ready]
set_output_delay {*}$outside -min 0.0 [get_ports rnd_ready]

# COMMIT, TO THE SPINE
set commit_ports [get_ports {msk_valid msk_data[*]}]
set_output_delay {*}$outside -max 7.0 $commit_ports
set_output_delay {*}$outside -min 0.0 $commit_ports
set_input_delay {*}$outside -max 6.0 [get_ports msk_ready]
set_input_delay {*}$outside -min 0.0 [get_ports msk_ready]

# SETTINGS AND STATUS
set setting_ports [get_ports cfg_*]
set_input_delay {*}$outside -max 6.0 $setting_ports
set_input_delay {*}$outside -min 0.0 $setting_ports
set status_ports [get_ports sts_*]
set_output_delay {*}$outside -max 7.0 $status_ports
set_output_delay {*}$outside -min 0.0 $status_ports

# TEST
set test_ports [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -max 6.0 $test_ports
set_input_delay {*}$outside -min 0.0 $test_ports
set_output_delay {*}$outside -max 7.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# RESET
# The core's synchronizer releases rst_n on clk, so recovery and removal at
# the lane's flops are timed like any input.
set_input_delay {*}$outside -max 6.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
