source [file join [file dirname [info script]] ../common/session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]

set ::clock_tree_built 1
scd::open_stage {slow fast}
scd::exclude_cells 1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# LAYERS
# Cell pins and rails take about half of met1, so its capacity is halved.
# With the full capacity, global routing filled 79% of met1 and the detailed
# router ended with over 100,000 met1 shorts and spacing faults. The other
# layers keep 0.9 of theirs. With the lattice placement this leaves about
# 84% of met1 and met2 in use and no overflow.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2-met4 0.1

# GLOBAL ROUTE
set congestion_report $::env(SCD_BUILD)/reports/6_1_grt_congestion.rpt
file mkdir [file dirname $congestion_report]
# The global router of this OpenROAD version stops with GRT-0183 (heap
# underflow during 3D maze routing) on the trunk nets that the tree stage
# spaces at twice the pitch: on lane-g7 at clknet_trunk_5 in the first
# route after repair, incremental or in full, with the clock on met3-met4
# or met2-met4. Later versions turn the fault into a warning. The rule is
# taken off those nets for global routing and put back before the stage
# is written, so that the detailed router keeps the spacing.
set spaced_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend spaced_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}

pin_access
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
repair_timing -hold_margin 0.05 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# ANTENNAS
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose

# Some nets take a dozen diodes, which pushes their drivers over the slew and
# capacitance limits again. The repair reroutes a few nets, which then need
# diodes of their own.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(SCD_BUILD)/reports/6_1_grt_antennas.rpt

# The diodes and the slew repair after them slowed the contact test of one
# round, whose last OR gate drives 27 loads, from met to -0.32 ns. Setup is
# repaired once more on the final global route.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_antennas

estimate_parasitics -global_routing
set clock_misses [llength [scd::clock_slew_misses 0.150]]
report_clock_latency -scenes slow
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
scd::stage_report 6_1_grt [list [format "antennas     %d nets over the ratio after repair" \
  [ant::antenna_violation_count]] \
  [format "clock slew   %d tree pins over 0.150 ns at ss" $clock_misses]]

foreach entry $spaced_nets {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}
puts "global route: [llength $spaced_nets] spaced clock nets routed without their rule"

scd::write_stage
