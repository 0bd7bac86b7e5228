export DESIGN_NAME = scd_core
export DESIGN_NICKNAME = scd_core

include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

# SOURCES
# The project Makefile passes the core's RTL in CORE_RTL_FILES, the run-time
# SRAM views in SRAM_VIEWS and the lane's views in LANE_VIEWS.
export VERILOG_FILES = $(CORE_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(abspath $(FLOW_COMMON)/../scd_core/flow.sdc)

# MACROS
# The lane is hardened on its own, so synthesis keeps its RTL as a black box.
# Its Liberty stays out of synthesis: Yosys would take the Liberty cell for
# the module and then reject the parameters that slang puts on the instances.
# The SRAM views are the run-time copies without the 0.04 ns pin limit.
export SYNTH_BLACKBOXES = scd_lane
export SYNTH_CANONICALIZE_TCL = $(abspath $(FLOW_COMMON)/../scd_core/canonicalize.tcl)
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
  $(LANE_VIEWS)/scd_lane.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 13333

