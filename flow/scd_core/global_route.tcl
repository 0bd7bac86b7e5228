source flow/scd_core/settings.tcl
source flow/scd_core/stage_report.tcl
source flow/scd_core/antennas.tcl
source flow/scd_core/hold.tcl
source flow/common/supplies.tcl
set build $::env(CORE_BUILD)
read_db $build/5_cts.odb
source flow/scd_core/corners.tcl
set ::clock_tree_built 1
read_sdc flow/scd_core/flow.sdc
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source flow/scd_core/route_layers.tcl

# BLOCK INPUT ANTENNAS
# A block abstract written without antenna data gives its inputs no gate
# area, and check_antennas then passes nets into them that break the rule in
# the GDS. Each such input gets 0.06 um2, the gate of a small buffer, so the
# repair below protects it.
set defaulted 0
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![$master isBlock]} continue
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getDefaultAntennaModel] ne "NULL"} continue
            $mterm createDefaultAntennaModel
            [$mterm getDefaultAntennaModel] addGateAreaEntry 0.06
            incr defaulted
        }
    }
}
puts "antenna: $defaulted block inputs without gate area given 0.06 um2"

# GLOBAL ROUTE
set reports $build/reports
file mkdir $reports
set congestion_report $reports/6_1_grt_congestion.rpt
proc reroute {} {
    global_route -start_incremental
    detailed_placement -max_displacement {1000 200}
    global_route -end_incremental -congestion_report_file $::congestion_report
    estimate_parasitics -global_routing
}
# With zero overflow the router still took the spine's critical nets around
# its fullest places, by up to 7 mm, and setup on its parasitics fell from
# -0.50 to -6.22 ns (core-grt-c4). Routing the worst tenth of the nets by
# resistance, first, kept them direct. The router takes their slack from the
# placement estimate.
estimate_parasitics -placement
pin_access
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose \
    -critical_nets_percentage 10 -resistance_aware
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# The global route takes some nets around the lane stack and through the
# lane channels, up to four times their placed length, and sign-off's
# extraction of core-g2 found 1,905 pins over the slew limit on such nets.
# Slew is repaired here on the route's own parasitics, in two rounds, with
# the moved cells routed again after each. One round took 38 s and left 169
# of 615 violations on a trial of core-g2's tree (core-grt-d1).
for {set round 0} {$round < 2} {incr round} {
    repair_design -slew_margin 10 -cap_margin 10
    reroute
}
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -verbose
reroute
set left [repair_hold_leftovers 0.05 reroute]
if {[llength $left]} {
    puts "hold: no setup slack to mend [join $left {, }]"
}

# ANTENNAS
repair_antennas_all 5
check_placement -verbose

check_antennas -report_file $reports/6_1_grt_antennas.rpt

# SUPPLIES
global_connect
scd_check_supplies

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_report 6_1_grt [list \
    "overflow     none, since global_route stops on any" \
    [format "antennas     %d nets over the ratio after repair" [ant::antenna_violation_count]]]

write_db $build/6_1_grt.odb
