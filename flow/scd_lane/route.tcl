source [file join [file dirname [info script]] ../common/session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] ../common/eco_place.tcl]
source [file join [file dirname [info script]] ../common/antenna_round.tcl]

set ::clock_tree_built 1
scd::open_stage {slow fast}
scd::exclude_cells 1
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# START CONDITION
# Detailed routing takes most of the back end's time, so it starts only from
# a global route that nearly meets timing. A setup miss of up to 0.1 ns at ss
# is left to the extracted figures, which have come out better.
estimate_parasitics -global_routing
lassign [scd::slack slow max] setup_wns
lassign [scd::slack fast min] hold_wns
if {$setup_wns < -0.1 || $hold_wns < -0.02} {
  error [format "route: global route misses timing (setup %.3f ns at ss, hold %.3f ns at ff)" \
    $setup_wns $hold_wns]
}

# DETAILED ROUTE
# The iterations are capped so that a route which does not converge ends
# with its violations reported instead of running for a day. On this lane
# each iteration takes about 25 minutes on four threads.
set reports $::env(SCD_BUILD)/reports
file mkdir $reports
set route_args [list -verbose 1 -output_drc $reports/6_2_route_drc.rpt \
  -droute_end_iter $::env(SCD_ROUTE_ITERATIONS)]
detailed_route {*}$route_args

# ANTENNAS
# Nets rerouted around a violation can break the rule again, so the repair
# runs until the check is clean, three rounds at most. A route that still
# has violations gets no repair, since each round routes again. On detailed
# wires the repair takes one iteration a round: its second iteration
# legalizes every cell (the ECO route record), and on lane-g6 the route
# after a round of five began at 17,398 violations. Nets that keep their
# wires lose their spacing rule for each round's route, as in eco.tcl.
for {set round 0} {$round < 3 && [drt::detailed_route_num_drvs] == 0} {incr round} {
  if {![check_antennas]} break
  scd::routed_antenna_round {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30}
  set lifted [scd::lift_rules_of_routed_nets]
  detailed_route {*}$route_args
  scd::restore_rules $lifted
}
check_antennas -report_file $reports/6_2_route_antennas.rpt

estimate_parasitics -global_routing
scd::stage_report 6_2_route [list \
  [format "drc          %d violations after detailed routing" [drt::detailed_route_num_drvs]] \
  [format "antennas     %d nets over the ratio" [ant::antenna_violation_count]]]

scd::write_stage
