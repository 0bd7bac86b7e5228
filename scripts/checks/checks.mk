CHECKS_BUILD = $(BUILD)/checks
CHECK_LIMITS ?= scripts/checks/limits.tcl
CHECK_THREADS ?= 4
STA ?= sta
OPENROAD ?= openroad

# INPUTS
FLAT_CORE_NETLIST ?= $(BUILD)/handoff/scd_core/scd_core.v
FLAT_CORE_SPEF ?= $(BUILD)/handoff/scd_core/scd_core_%.spef
FLAT_LANE_NETLIST ?= $(BUILD)/handoff/scd_lane/scd_lane.v
FLAT_LANE_SPEF ?= $(BUILD)/handoff/scd_lane/scd_lane_%.spef
LANE_FINAL_ODB ?= $(BUILD)/scd_lane/6_final.odb
CORE_FINAL_ODB ?= $(BUILD)/scd_core/6_final.odb

# The SRAMs have a typical view only, so both corners read it and the SDC
# derates it by 10%.
FLAT_MACRO_LIBS ?= $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
FLAT_MODES ?= func bist shift
LANE_BUDGET_MODEL ?= $(BUILD)/handoff/scd_lane/scd_lane_%.lib

flat_env = FLAT_CORE_NETLIST=$(FLAT_CORE_NETLIST) FLAT_CORE_SPEF=$(FLAT_CORE_SPEF) \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
  FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" CHECK_LIMITS=$(CHECK_LIMITS) \
  SCD_SLOW_LIBS="$(SCD_SLOW_LIBS)" SCD_FAST_LIBS="$(SCD_FAST_LIBS)" \
  SCD_LABEL_slow=$(SCD_LABEL_slow) SCD_LABEL_fast=$(SCD_LABEL_fast)
flat_logs = $(foreach mode,$(FLAT_MODES),$(1)/$(mode).slow.log $(1)/$(mode).fast.log)

# One session of a check: $(call check_session,COMMAND,ENVIRONMENT,LOG). A
# session that fails leaves its exit status in the log and lets the others
# run, and the summary then fails the target.
check_session = env $(2) $(TIME) $(1) > $(3) 2>&1 || echo "exit status $$?" >> $(3)

.PHONY: flat-timing clock-tree-check lane-budget-check utilization-check antenna-levels-check checks-test

# FLAT TIMING
# Setup and hold at both corners, in every mode.
flat-timing:
	rm -rf $(CHECKS_BUILD)/flat_timing
	mkdir -p $(CHECKS_BUILD)/flat_timing
	for mode in $(FLAT_MODES); do for corner in slow fast; do \
	  $(call check_session,$(STA) -no_splash -threads $(CHECK_THREADS) -exit scripts/timing/flat_timing.tcl, \
	    $(flat_env) FLAT_MODE=$$mode FLAT_CORNER=$$corner,$(CHECKS_BUILD)/flat_timing/$$mode.$$corner.log); \
	done; done
	tclsh scripts/checks/summary.tcl $(CHECKS_BUILD)/flat_timing.txt $(call flat_logs,$(CHECKS_BUILD)/flat_timing)

# CLOCK TREE
# Insertion, skew and slew at both corners, in every mode.
clock-tree-check:
	rm -rf $(CHECKS_BUILD)/clock_tree
	mkdir -p $(CHECKS_BUILD)/clock_tree
	for mode in $(FLAT_MODES); do for corner in slow fast; do \
	  $(call check_session,$(STA) -no_splash -threads $(CHECK_THREADS) -exit scripts/timing/clock_tree.tcl, \
	    $(flat_env) FLAT_MODE=$$mode FLAT_CORNER=$$corner,$(CHECKS_BUILD)/clock_tree/$$mode.$$corner.log); \
	done; done
	tclsh scripts/checks/summary.tcl $(CHECKS_BUILD)/clock_tree.txt $(call flat_logs,$(CHECKS_BUILD)/clock_tree)

# LANE BUDGET
# The core's side of every lane port budget, on the lanes' timing models,
# for setup and hold at both corners.
lane-budget-check:
	rm -rf $(CHECKS_BUILD)/lane_budget
	mkdir -p $(CHECKS_BUILD)/lane_budget
	for mode in $(FLAT_MODES); do for corner in slow fast; do \
	  $(call check_session,$(STA) -no_splash -threads $(CHECK_THREADS) -exit scripts/timing/lane_budget.tcl, \
	    $(flat_env) LANE_MODEL=$(LANE_BUDGET_MODEL) FLAT_MODE=$$mode FLAT_CORNER=$$corner,$(CHECKS_BUILD)/lane_budget/$$mode.$$corner.log); \
	done; done
	tclsh scripts/checks/summary.tcl $(CHECKS_BUILD)/lane_budget.txt $(call flat_logs,$(CHECKS_BUILD)/lane_budget)

# UTILIZATION AND CHANNELS
utilization_session = $(OPENROAD) -no_splash -no_init -threads $(CHECK_THREADS) -exit scripts/checks/utilization.tcl

utilization-check:
	rm -rf $(CHECKS_BUILD)/utilization
	mkdir -p $(CHECKS_BUILD)/utilization
	$(call check_session,$(utilization_session),CHECK_LEVEL=scd_lane CHECK_DB=$(LANE_FINAL_ODB) \
	  CHECK_LIMITS=$(CHECK_LIMITS),$(CHECKS_BUILD)/utilization/scd_lane.log)
	$(call check_session,$(utilization_session),CHECK_LEVEL=scd_core CHECK_DB=$(CORE_FINAL_ODB) \
	  CHECK_LIMITS=$(CHECK_LIMITS),$(CHECKS_BUILD)/utilization/scd_core.log)
	tclsh scripts/checks/summary.tcl $(CHECKS_BUILD)/utilization.txt \
	  $(CHECKS_BUILD)/utilization/scd_lane.log $(CHECKS_BUILD)/utilization/scd_core.log

# ANTENNAS ACROSS THE LANE'S EDGE
# The core's wire into each lane input and the lane's own wire behind it,
# from check_antennas on both final databases, summed over the lane's gate.
# The core's database holds the lane of the placed abstract.
ANTENNA_LANE_ABSTRACT ?= $(BUILD)/scd_lane/views_placed/scd_lane.lef
ANTENNA_CELL_LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
antenna_session = $(OPENROAD) -no_splash -no_init -threads $(CHECK_THREADS) -exit scripts/checks/antenna_reports.tcl
ANTENNA_BUILD = $(CHECKS_BUILD)/antenna_levels

antenna-levels-check:
	rm -rf $(ANTENNA_BUILD)
	mkdir -p $(ANTENNA_BUILD)
	$(call check_session,$(antenna_session),CHECK_LEVEL=scd_lane CHECK_DB=$(LANE_FINAL_ODB) \
	  CHECK_CELL_LEF=$(ANTENNA_CELL_LEF) CHECK_REPORT=$(ANTENNA_BUILD)/scd_lane.rpt,$(ANTENNA_BUILD)/lane_reports.log)
	$(call check_session,$(antenna_session),CHECK_LEVEL=scd_core CHECK_DB=$(CORE_FINAL_ODB) \
	  CHECK_CELL_LEF=$(ANTENNA_CELL_LEF) CHECK_REPORT=$(ANTENNA_BUILD)/scd_core.rpt,$(ANTENNA_BUILD)/core_reports.log)
	$(call check_session,tclsh scripts/checks/antenna_levels.tcl,CHECK_LANE_REPORT=$(ANTENNA_BUILD)/scd_lane.rpt \
	  CHECK_CORE_REPORT=$(ANTENNA_BUILD)/scd_core.rpt CHECK_LANE_ABSTRACT=$(ANTENNA_LANE_ABSTRACT), \
	  $(ANTENNA_BUILD)/levels.log)
	tclsh scripts/checks/summary.tcl $(CHECKS_BUILD)/antenna_levels.txt \
	  $(ANTENNA_BUILD)/lane_reports.log $(ANTENNA_BUILD)/core_reports.log $(ANTENNA_BUILD)/levels.log

# FAILING CASES
# Each bad input must fail its check with its own message.
checks-test:
	rm -rf $(CHECKS_BUILD)/cases
	env SCD_SLOW_LIBS="$(SCD_SLOW_LIBS)" SCD_FAST_LIBS="$(SCD_FAST_LIBS)" \
	  SCD_LABEL_slow=$(SCD_LABEL_slow) SCD_LABEL_fast=$(SCD_LABEL_fast) FLOW_HOME=$(FLOW_HOME) \
	  tclsh scripts/checks/check_cases.tcl tests/cases/checks $(CHECKS_BUILD)/cases

CI_TARGETS += checks-test
