set lane_period 13.333

# MODE
# Functional: scan off, reset from the synchronizer.
set_case_analysis 0 [get_ports scan_en]

source constraints/scd_lane/interface.sdc
