source flow/scd_core/settings.tcl
source flow/scd_core/stage_report.tcl
source flow/scd_core/antennas.tcl
source flow/common/eco_place.tcl
source flow/scd_core/routed_antennas.tcl
set build $::env(CORE_BUILD)
read_db $build/6_1_grt.odb
source flow/scd_core/corners.tcl
set ::clock_tree_built 1
read_sdc flow/scd_core/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# START CONDITION
# Detailed routing takes most of the back end's time, so it starts only from
# a global route that nearly meets timing at both corners. On the fitted
# wire model the global route reads setup about 0.5 ns worse than the kit's
# extraction of the routed core: -1.12 against -0.65 ns on the same paths
# (core-x2), so the setup bound allows for that.
estimate_parasitics -global_routing
lassign [stage_slack slow max] setup_wns
lassign [stage_slack fast min] hold_wns
if {$setup_wns < -1.5 || $hold_wns < -0.05} {
    error [format "route: global route misses timing (setup %.3f ns at ss, hold %.3f ns at ff)" \
               $setup_wns $hold_wns]
}

# DETAILED ROUTE
# The iterations are capped so that a route which does not converge ends
# with its violations reported instead of running for a day.
set reports $build/reports
file mkdir $reports
set route_args [list -verbose 1 -output_drc $reports/6_2_route_drc.rpt \
                    -droute_end_iter $::env(CORE_ROUTE_ITERATIONS)]
detailed_route {*}$route_args

# ANTENNAS
# Nets rerouted around a violation can break the rule again, so the repair
# runs until the check is clean, three rounds at most. A route that still
# has violations gets no repair, since each round routes again. On detailed
# wires the repair takes one iteration a round: its second iteration
# legalizes every cell (the ECO route record), and on core-g36 the route
# after the first round began at 4,210 violations. Nets that keep their
# wires lose their non-default rule for each round's route.
for {set round 0} {$round < 3 && [drt::detailed_route_num_drvs] == 0} {incr round} {
    if {![check_antennas]} break
    routed_antenna_round
    set lifted [scd::lift_rules_of_routed_nets]
    detailed_route {*}$route_args
    scd::restore_rules $lifted
}
check_antennas -report_file $reports/6_2_route_antennas.rpt

estimate_parasitics -global_routing
stage_report 6_2_route [list \
    [format "drc          %d violations after detailed routing" [drt::detailed_route_num_drvs]] \
    [format "antennas     %d nets over the ratio" [ant::antenna_violation_count]]]

write_db $build/6_2_route.odb
