source [file join [file dirname [info script]] ../common/session.tcl]

read_db $::env(SCD_INPUT)

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on met1 and upright straps on met4, which are also the lane's power
# pins. The core's met5 grid lands on them, so the lane has no met5.
define_pdn_grid -name lane -voltage_domains CORE -pins met4
add_pdn_stripe -grid lane -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid lane -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 \
  -extend_to_core_ring
add_pdn_connect -grid lane -layers {met1 met4}
pdngen

scd::write_stage
