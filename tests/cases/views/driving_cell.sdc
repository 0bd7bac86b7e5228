source flow/scd_lane/flow.sdc

# DRIVING CELL THAT IGNORES SCD_VIEW
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports rnd_valid]
