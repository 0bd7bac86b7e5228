source flow/scd_core/settings.tcl
source flow/scd_core/stage_report.tcl
source flow/common/supplies.tcl
set build $::env(CORE_BUILD)
read_db $build/6_5_eco.odb
source flow/scd_core/corners.tcl
set ::clock_tree_built 1
read_sdc flow/scd_core/flow.sdc
set_propagated_clock [all_clocks]

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1}
check_placement -verbose

# SUPPLIES
global_connect
scd_check_supplies

# DATABASE, DEF AND NETLIST
# All three are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {__(fill|tapvpwrvgnd)_} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v

# TIMING ON EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_report 6_final
