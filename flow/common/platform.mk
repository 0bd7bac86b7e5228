# Shared ORFS settings for every level. A level's config.mk sets DESIGN_NAME,
# VERILOG_FILES and SDC_FILE, then includes this file.

FLOW_COMMON := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = sky130hd

# LIBRARIES AND CORNERS
# Synthesis maps with the typical library, as the platform does. Only the
# netlist and database leave ORFS, so CORNERS is not set here.
include $(FLOW_COMMON)/kit.mk

# SYNTHESIS
# The delay-mapping ABC script with no adder map and no ABC inside synth
# gives the fastest logic on sky130hd; the stock settings give ripple adders.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_SCRIPT = $(abspath $(FLOW_COMMON))/synth.tcl

# Every flop becomes its scan twin after synthesis. The enable flops' twin
# (sedfxtp) is slow at the slow corner, so enables stay in logic.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# ROUTING
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
