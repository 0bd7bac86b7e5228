source [file join [file dirname [info script]] ../common/session.tcl]
source [file join [file dirname [info script]] ../common/scan.tcl]

scd::open_stage {slow fast}
scd::exclude_cells

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2

# SCAN REPLACEMENT
# Every flop takes its scan twin before placement, so that the placer sees
# their real size.
set replaced [scd::scan_replace scan_en]
puts "place: $replaced flops replaced by scan flops"

# GLOBAL PLACEMENT
# Synthesis buffers go, so that repair sizes the nets from the placement.
# With a site of padding on each side the cells need a density of 0.65. The
# padding relieves met1 to met3 more than a lower density without it does.
remove_buffers
global_placement -density 0.65 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# SCAN STITCHING
# Four chains, balanced to one flop, stitched along the placed rows.
set lengths [scd::scan_stitch 4 scan_in scan_out $::env(SCD_BUILD)/scan_chains.txt]
puts "place: chains of [join $lengths {, }] flops"

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design
report_floating_nets

# DETAILED PLACEMENT
# conb_1 beside some cells breaks npc.2, so it keeps one site clear.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
source [file join [file dirname [info script]] ../common/supplies.tcl]
global_connect
scd_check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns

scd::write_stage
