source [file join [file dirname [info script]] ../common/session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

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
# The route only reports its antennas, and the ECO stage places their
# diodes ahead of its own route. A diode round here, after the route in the
# same session, made the router begin again near its first count: 25,725
# violations after 321 diodes on lane-g7, and 20,636 after 226 on lane-g8a
# with every placed cell locked and the diode nets routed on infinite
# capacity. The ECO's route, the first in its session, began at 368 after
# opening 29 nets (the ECO route record).
check_antennas -report_file $reports/6_2_route_antennas.rpt

estimate_parasitics -global_routing
scd::stage_report 6_2_route [list \
  [format "drc          %d violations after detailed routing" [drt::detailed_route_num_drvs]] \
  [format "antennas     %d nets over the ratio" [ant::antenna_violation_count]]]

scd::write_stage
