export DESIGN_NAME = scd_lane
export DESIGN_NICKNAME = scd_lane

include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

# SOURCES
# The project Makefile passes the lane's files, wrappers included, in
# LANE_RTL_FILES and the reader in LANE_HDL_FRONTEND.
export VERILOG_FILES = $(LANE_RTL_FILES)
export SYNTH_HDL_FRONTEND = $(LANE_HDL_FRONTEND)
export SDC_FILE = $(abspath $(FLOW_COMMON)/../scd_lane/flow.sdc)

# SYNTHESIS
# The lane has no adders and placed with 2.1 ns of slack at ss under the
# stock ABC script, which gives a third fewer cells than the delay script
# (14,207 against 21,686 at a window of 7). Fewer cells serve this wire-bound
# block better, so the lane goes back to the stock script.
export ABC_AREA = 0
export SYNTH_ARGS =

# ROUTING
# The core's met5 grid passes over the lane.
export MAX_ROUTING_LAYER = met4
