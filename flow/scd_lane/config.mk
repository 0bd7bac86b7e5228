export DESIGN_NAME = scd_lane
export DESIGN_NICKNAME = scd_lane

include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

# SOURCES
# The project Makefile passes the lane's files, wrappers included, in
# LANE_RTL_FILES and the reader in LANE_HDL_FRONTEND.
export VERILOG_FILES = $(LANE_RTL_FILES)
export SYNTH_HDL_FRONTEND = $(LANE_HDL_FRONTEND)
export SDC_FILE = $(abspath $(FLOW_COMMON)/../scd_lane/flow.sdc)

# ROUTING
# The core's met5 grid passes over the lane.
export MAX_ROUTING_LAYER = met4
