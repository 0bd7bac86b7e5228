source [file join [file dirname [info script]] ../common/session.tcl]
source [file join [file dirname [info script]] ../common/supplies.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set ::clock_tree_built 1
scd::open_stage {slow fast}

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1}
check_placement -verbose

# SUPPLIES
global_connect
scd_check_supplies

# DATABASE, DEF AND NETLIST
# All three are written before extraction, which drops the router's patches.
set base [file rootname $::env(SCD_OUTPUT)]
scd::write_stage
write_def $base.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {__(fill|tapvpwrvgnd)_} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $base.v

# TIMING ON EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SCD_PLATFORM_DIR)/rcx_patterns.rules
report_clock_latency -scenes slow
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
scd::stage_report 6_final
