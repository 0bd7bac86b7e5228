set lane_period 40.0

# MODE
# Scan at 25 MHz. scan_en stays free, so shift and capture cycles are both
# timed. In test mode the core's reset wrapper passes its reset pin straight
# to rst_n, and the tester holds it high.
set_case_analysis 1 [get_ports rst_n]

source constraints/scd_lane/interface.sdc
