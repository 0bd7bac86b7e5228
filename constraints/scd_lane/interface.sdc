# Lane clock and port budgets, shared by every mode. The mode file sets
# lane_period and its case analysis before sourcing this file.
#
# Budgets, from the core floorplan (lane stack in the middle, ingest at the
# west edge, commit spine and mask store to the east, settings, status and
# test pins in the south strip). T is 13.333 ns less 0.4 ns of setup
# uncertainty, 12.93 ns in all.
#
#   inputs from core registers (rnd_, msk_ready, cfg_, rst_n, scan_in)
#     core clock to output                          0.6
#     up to 1,700 um of repeated wire, 4 lanes      2.6
#     skew allowed between core and lane trees      0.8
#     margin                                        2.0
#     outside                                       6.0   lane keeps 6.9
#   outputs to core registers (rnd_ready, msk_, sts_, scan_out)
#     lane face to core register, up to 2,000 um    3.0
#     AND-OR commit chain or handshake logic        1.4
#     setup and skew at the core register           1.0
#     margin                                        1.6
#     outside                                       7.0   lane keeps 5.9
#
# Hold is the top's to close against the flat clock tree, so the minimum
# delays are zero.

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
set test_ports [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max 6.0 $test_ports
set_input_delay {*}$outside -min 0.0 $test_ports
set_output_delay {*}$outside -max 7.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# RESET
# The core's synchronizer releases rst_n on clk, so recovery and removal at
# the lane's flops are timed like any input.
set_input_delay {*}$outside -max 6.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
