# Detailed route of the ECO, in a session of its own.
#
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch: on u_regs/apb_rdata[10]_reg/RESET_B in
# core-g12, and on u_regs/status_copy[169]_reg/RESET_B in core-g16 and
# core-g17. Routing again in the same session, after that net had lost its
# wires, left 492 and 443 violations, most of them shorts. So this stage
# reads the ECO round's database afresh each time: the nets named in the
# round's access list (6_3_eco_access.txt in the first round) lose their
# wires and get a new global route first, and where the router stops on
# DRT-1231 the pin's net is added to that list and the stage ends with
# code 3, for the make recipe to start it again.
source flow/scd_core/settings.tcl
source flow/scd_core/stage_report.tcl
source flow/scd_core/antennas.tcl
source flow/scd_core/routed_antennas.tcl
source flow/common/supplies.tcl
set build $::env(CORE_BUILD)
set output $::env(CORE_ECO_OUTPUT)

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow typical fast
foreach {corner cell_label} {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} {
    read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$cell_label.lib
    read_liberty -corner $corner $::env(LANE_VIEWS)/scd_lane_$cell_label.lib
    foreach lib [glob $::env(SRAM_VIEWS)/sky130_sram_*_TT_1p8V_25C.lib] {
        read_liberty -corner $corner $lib
    }
}
read_db $build/${output}_grt.odb
source flow/common/wire_rc.tcl
scd::apply_wire_rc scd_core
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set ::clock_tree_built 1
read_sdc flow/scd_core/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
source $build/${output}_counts.tcl

# NETS WITHOUT ACCESS
set access_file $build/${output}_access.txt
set access_nets {}
if {[file exists $access_file]} {
    set handle [open $access_file]
    set access_nets [lsort -unique [split [string trim [read $handle]] "\n"]]
    close $handle
}
if {[llength $access_nets]} {
    global_route -start_incremental
    foreach name $access_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_route: no net $name in the ECO's database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "eco_route: [llength $access_nets] nets routed again after DRT-1231: [join $access_nets {, }]"
}

# DETAILED ROUTE
set reports $build/reports
file mkdir $reports
set route_args [list -verbose 1 -output_drc $reports/${output}_drc.rpt \
                    -droute_end_iter $::env(CORE_ROUTE_ITERATIONS)]

proc route_eco {} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$::route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> name]} {
        error $message
    }
    # The database keeps the escaped brackets of the message.
    set iterm [$::block findITerm $name]
    if {$iterm eq "NULL"} {
        set iterm [$::block findITerm [string map {\\ {}} $name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_route: no net on $name, which has no access point"
    }
    set net_name [[$iterm getNet] getName]
    if {$net_name in $::access_nets} {
        error "eco_route: $name has no access point although its net $net_name was routed again"
    }
    set handle [open $::access_file a]
    puts $handle $net_name
    close $handle
    puts "eco_route: $name has no access point; $net_name is routed again in a new session"
    exit 3
}
route_eco

# ANTENNAS
# On a routed database the repair takes one iteration a round, and each
# round routes again.
for {set round 0} {$round < 3 && [drt::detailed_route_num_drvs] == 0} {incr round} {
    if {![check_antennas]} break
    routed_antenna_round
    route_eco
}
check_antennas -report_file $reports/${output}_antennas.rpt

# SUPPLIES
global_connect
scd_check_supplies

estimate_parasitics -global_routing
stage_report $output [list \
    [format "drc          %d violations after detailed routing" [drt::detailed_route_num_drvs]] \
    [format "antennas     %d nets over the ratio" [ant::antenna_violation_count]] \
    [format "rerouted     %d nets" $rerouted] \
    [format "sized        %d drivers for slew" $sized] \
    [format "access       %d nets routed again after DRT-1231" [llength $access_nets]]]

write_db $build/$output.odb
