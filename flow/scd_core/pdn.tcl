set build $::env(CORE_BUILD)
read_db $build/2_floorplan.odb

# SUPPLIES
# Standard cells, SRAMs (vccd1, vssd1) and lanes share one supply pair.
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1|VDD)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1|VSS)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met1 rails, met4 straps between the blocks and met5 straps across the whole
# core. The met5 straps are the level's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# BLOCK GRID
# SRAMs and lanes bring their supplies up on met4. The core's met5 straps
# cross them, and only the vias are added here.
define_pdn_grid -name blocks -voltage_domains CORE -macro -orient {R0 MX} \
    -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 scd_lane} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid blocks -layers {met4 met5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
