set lane_period 13.333

# MODE
# Memory BIST runs in the core with every lane disabled but clocked, so the
# lane sees the functional setting.
set_case_analysis 0 [get_ports scan_en]

source constraints/scd_lane/interface.sdc
