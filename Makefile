SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Pinned so that runs compare; make NUM_CORES=8 overrides it.
NUM_CORES = 4
export NUM_CORES

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
OPENROAD ?= openroad
BUILD ?= build

STAMP = scripts/flow/stamp.sh

include flow/common/kit.mk

.PHONY: all lane signoff ci-flow FORCE
all: lane

FORCE:

# One of the project's Tcl stages: $(call openroad_stage,ENVIRONMENT,SCRIPT,LOG)
openroad_stage = mkdir -p $(dir $(3)) && env $(1) $(TIME) \
  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(2) 2>&1 | tee $(3).tmp && mv $(3).tmp $(3)
TIME = /usr/bin/time -f 'elapsed %e s, peak memory %M KB'

export SCD_SLOW_LIBS SCD_FAST_LIBS SCD_TYPICAL_LIBS SCD_PLATFORM_DIR
export SCD_LABEL_slow SCD_LABEL_fast SCD_LABEL_typical

# LANE
LANE_RTL_DIR ?= rtl
LANE_BUILD ?= $(BUILD)/scd_lane
LANE_HDL_FRONTEND ?= slang
LANE_RTL_FILES := $(shell tclsh scripts/flow/rtl_files.tcl scd_lane $(LANE_RTL_DIR) 2>/dev/null)
LANE_ORFS = $(LANE_BUILD)/orfs
LANE_ORFS_RESULTS = $(LANE_ORFS)/results/sky130hd/scd_lane/base
LANE_KEYS = $(LANE_BUILD)/keys
LANE_LOGS = $(LANE_BUILD)/logs
LANE_VIEWS = $(LANE_BUILD)/views
LANE_SDC = flow/scd_lane/flow.sdc constraints/scd_lane/interface.sdc
LANE_COMMON_TCL = flow/common/session.tcl flow/common/wire_rc.tcl

# Clock insertion inside the lane in the placed lane's views, on which the core is laid out:
# the latest arrival of the last routed lane's tree (lane-g6 in the flat
# clock check of core-g36: 3.142 ns at ss and 1.175 ns at ff; tt scaled from
# ss as four clkbuf_8 stages into 50 fF, 0.78 against 1.36 ns). The lane's
# share of 3.5 ns made trial cores balance to a lane later than any built.
LANE_CLOCK_BUDGET_slow = 3.1
LANE_CLOCK_BUDGET_typical = 1.8
LANE_CLOCK_BUDGET_fast = 1.2

# Gate area of each input in the placed lane's abstract, um2. The core's
# antenna repair sees the lane's inputs only through this figure, and the
# lane's later stages can replace the gate behind a pin, so every input
# takes the figure that the SRAM views carry, under the smallest delay
# cell or buffer input (0.126 um2).
LANE_PLAN_INPUT_GATE_AREA = 0.06

lane_stage_env = SCD_DESIGN=scd_lane SCD_SDC=$(abspath flow/scd_lane/flow.sdc) \
  SCD_BUILD=$(abspath $(LANE_BUILD))

.PHONY: synth-lane floorplan-lane pdn-lane place-lane report-lane views-lane
synth-lane: $(LANE_BUILD)/1_synth.odb
floorplan-lane: $(LANE_BUILD)/2_floorplan.odb
pdn-lane: $(LANE_BUILD)/3_pdn.odb
place-lane: $(LANE_BUILD)/4_place.odb
report-lane: $(LANE_BUILD)/reports/4_place.rpt
views-lane: $(LANE_VIEWS)/scd_lane.lef \
  $(foreach corner,$(SCD_CORNERS),$(LANE_VIEWS)/scd_lane_$(SCD_LABEL_$(corner)).lib)
lane: views-lane report-lane

# Synthesis: ORFS, in a work area of its own that is rebuilt from scratch.
# The ORFS make runs one job at a time (-j1): its rule for 1_2_yosys.v and
# 1_2_yosys.sdc names two targets without grouping them, so under a parallel
# make it starts two Yosys runs in the same results folder, which then write
# mem.json at the same time (seen in a CI run as a JSON error in mem_dump.py).
$(LANE_KEYS)/synth: FORCE
	@[ -n "$(LANE_RTL_FILES)" ] || { echo "no scd_lane under $(LANE_RTL_DIR)" >&2; exit 1; }
	@$(STAMP) $@ $(LANE_RTL_FILES) $(LANE_SDC) flow/scd_lane/config.mk \
	  flow/common/platform.mk flow/common/kit.mk flow/common/synth.tcl \
	  -- "$(LANE_HDL_FRONTEND)" $(FLOW_HOME) $(PDK_ROOT)

$(LANE_BUILD)/1_synth.odb: $(LANE_KEYS)/synth
	rm -rf $(LANE_ORFS)
	mkdir -p $(LANE_LOGS)
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/scd_lane/config.mk) \
	  WORK_HOME=$(abspath $(LANE_ORFS)) FLOW_HOME=$(FLOW_HOME) \
	  LANE_RTL_FILES="$(abspath $(LANE_RTL_FILES))" \
	  LANE_HDL_FRONTEND="$(LANE_HDL_FRONTEND)" \
	  synth 2>&1 | tee $(LANE_LOGS)/1_synth.log
	cp $(LANE_ORFS_RESULTS)/1_2_yosys.v $(LANE_BUILD)/1_synth.v
	cp $(LANE_ORFS)/reports/sky130hd/scd_lane/base/synth_stat.txt $(LANE_BUILD)/synth_stat.txt
	cp $(LANE_ORFS_RESULTS)/1_synth.odb $@

# Floorplan: outline, pins and taps.
$(LANE_KEYS)/floorplan: FORCE | $(LANE_BUILD)/1_synth.odb
	@$(STAMP) $@ $(LANE_BUILD)/1_synth.v $(LANE_SDC) $(LANE_COMMON_TCL) \
	  flow/common/scan.tcl flow/scd_lane/floorplan.tcl -- $(SCD_PLATFORM_DIR)

$(LANE_BUILD)/2_floorplan.odb: $(LANE_KEYS)/floorplan
	$(call openroad_stage,$(lane_stage_env) SCD_INPUT=$(abspath $(LANE_BUILD)/1_synth.odb) \
	  SCD_OUTPUT=$(abspath $@),flow/scd_lane/floorplan.tcl,$(LANE_LOGS)/2_floorplan.log)

# Power grid.
$(LANE_KEYS)/pdn: FORCE | $(LANE_BUILD)/2_floorplan.odb
	@$(STAMP) $@ $(LANE_KEYS)/floorplan flow/scd_lane/pdn.tcl $(LANE_COMMON_TCL)

$(LANE_BUILD)/3_pdn.odb: $(LANE_KEYS)/pdn
	$(call openroad_stage,$(lane_stage_env) SCD_INPUT=$(abspath $(LANE_BUILD)/2_floorplan.odb) \
	  SCD_OUTPUT=$(abspath $@),flow/scd_lane/pdn.tcl,$(LANE_LOGS)/3_pdn.log)

# Placement with scan.
$(LANE_KEYS)/place: FORCE | $(LANE_BUILD)/3_pdn.odb
	@$(STAMP) $@ $(LANE_KEYS)/pdn flow/scd_lane/place.tcl flow/scd_lane/lattice.tcl flow/common/scan.tcl \
	  flow/common/supplies.tcl $(LANE_COMMON_TCL)

$(LANE_BUILD)/4_place.odb: $(LANE_KEYS)/place
	$(call openroad_stage,$(lane_stage_env) SCD_INPUT=$(abspath $(LANE_BUILD)/3_pdn.odb) \
	  SCD_OUTPUT=$(abspath $@),flow/scd_lane/place.tcl,$(LANE_LOGS)/4_place.log)

# Report of the placed lane.
$(LANE_KEYS)/report: FORCE | $(LANE_BUILD)/4_place.odb
	@$(STAMP) $@ $(LANE_KEYS)/place flow/common/report.tcl $(LANE_COMMON_TCL)

$(LANE_BUILD)/reports/4_place.rpt: $(LANE_KEYS)/report
	mkdir -p $(dir $@)
	$(call openroad_stage,$(lane_stage_env) SCD_INPUT=$(abspath $(LANE_BUILD)/4_place.odb) \
	  SCD_OUTPUT=$(abspath $@),flow/common/report.tcl,$(LANE_LOGS)/4_report.log)

# Views of the lane: the abstract and one timing model for each corner, each
# corner in a session of its own. The core is laid out on the placed lane's
# views, which carry placement parasitics and the insertion budgets above in
# place of the lane's tree, so that the core and the lane's back end run side
# by side. Sign-off, flat timing and the hand-off read the routed lane's
# views, with its extracted parasitics and built tree.
LANE_PLAN_VIEWS = $(LANE_BUILD)/views_placed
lane_spef = $(LANE_BUILD)/6_final_$(1).spef
LANE_SPEF_FILES = $(foreach corner,$(SCD_CORNERS),$(call lane_spef,$(corner)))
LANE_CELL_LEF = $(SCD_PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

# Parasitics of the routed lane at each corner, which its timing models and
# the hand-off read.
define lane_final_spef
$(LANE_KEYS)/spef_$(1): FORCE | $(LANE_BUILD)/6_final.odb
	@$$(STAMP) $$@ $(LANE_KEYS)/final flow/common/views.tcl $(LANE_COMMON_TCL) $(SCD_EXTRACT_$(1))

$(call lane_spef,$(1)): $(LANE_KEYS)/spef_$(1)
	$$(call openroad_stage,$$(lane_stage_env) SCD_VIEW=spef SCD_INPUT=$$(abspath $(LANE_BUILD)/6_final.odb) \
	  SCD_EXTRACT_RULES=$(SCD_EXTRACT_$(1)) SCD_OUTPUT=$$(abspath $$@), \
	  flow/common/views.tcl,$(LANE_LOGS)/6_spef_$(1).log)
endef
$(foreach corner,$(SCD_CORNERS),$(eval $(call lane_final_spef,$(corner))))

# One set of views: $(call lane_view_set,KEY,FOLDER,STAGE,STAGE_KEY,TIMING)
# TIMING gives each corner's timing source, as a make function of the corner.
define lane_view_set
$(LANE_KEYS)/$(1): FORCE | $(LANE_BUILD)/$(3).odb
	@$$(STAMP) $$@ $(LANE_KEYS)/$(4) flow/common/views.tcl \
	  flow/common/abstract_antenna.tcl $(LANE_COMMON_TCL) $(LANE_CELL_LEF) -- $(3) \
	  $(if $(filter place,$(4)),$(foreach corner,$(SCD_CORNERS),$(LANE_CLOCK_BUDGET_$(corner))) \
	  $(LANE_PLAN_INPUT_GATE_AREA))

# The abstract, then the gate area behind each input, which
# write_abstract_lef leaves out.
$(2)/scd_lane.lef: $(LANE_KEYS)/$(1)
	mkdir -p $$(dir $$@)
	$$(call openroad_stage,$$(lane_stage_env) SCD_VIEW=abstract SCD_INPUT=$$(abspath $(LANE_BUILD)/$(3).odb) \
	  SCD_OUTPUT=$$(abspath $(2)/scd_lane.abstract.lef), \
	  flow/common/views.tcl,$(LANE_LOGS)/$(1)_abstract.log)
	$$(call openroad_stage,$$(lane_stage_env) SCD_INPUT=$$(abspath $(LANE_BUILD)/$(3).odb) \
	  SCD_ABSTRACT=$$(abspath $(2)/scd_lane.abstract.lef) SCD_ANTENNA_LEFS=$(LANE_CELL_LEF) \
	  $(if $(filter place,$(4)),SCD_INPUT_GATE_AREA=$(LANE_PLAN_INPUT_GATE_AREA)) \
	  SCD_OUTPUT=$$(abspath $$@),flow/common/abstract_antenna.tcl,$(LANE_LOGS)/$(1)_antenna.log)

$(foreach corner,$(SCD_CORNERS),$(eval $(call lane_view_lib,$(1),$(2),$(3),$(corner),$(5))))
endef

define lane_view_lib
$(2)/scd_lane_$(SCD_LABEL_$(4)).lib: $(LANE_KEYS)/$(1) $(if $(filter 6_final,$(3)),$(call lane_spef,$(4)))
	mkdir -p $$(dir $$@)
	$$(call openroad_stage,$$(lane_stage_env) SCD_VIEW=liberty SCD_INPUT=$$(abspath $(LANE_BUILD)/$(3).odb) \
	  SCD_OUTPUT=$$(abspath $$@) SCD_CORNER=$(4) $$(call $(5),$(4)), \
	  flow/common/views.tcl,$(LANE_LOGS)/$(1)_$(4).log)
endef

lane_routed_timing = SCD_SPEF=$(abspath $(call lane_spef,$(1)))
lane_placed_timing = SCD_CLOCK_BUDGET=$(LANE_CLOCK_BUDGET_$(1))
$(eval $(call lane_view_set,views,$(LANE_VIEWS),6_final,final,lane_routed_timing))
$(eval $(call lane_view_set,views_placed,$(LANE_PLAN_VIEWS),4_place,place,lane_placed_timing))

LANE_PLAN_VIEW_FILES = $(LANE_PLAN_VIEWS)/scd_lane.lef \
  $(foreach corner,$(SCD_CORNERS),$(LANE_PLAN_VIEWS)/scd_lane_$(SCD_LABEL_$(corner)).lib)
.PHONY: plan-views-lane
plan-views-lane: $(LANE_PLAN_VIEW_FILES)

# Each bad input must stop the views with its own message. The cases run on
# the placed lane.
VIEW_CASES = tests/cases/views
VIEW_CASE_LOGS = $(LANE_LOGS)/view_cases
view_case_env = $(lane_stage_env) SCD_INPUT=$(abspath $(LANE_BUILD)/4_place.odb) SCD_CORNER=slow
view_case = if env $(view_case_env) $(2) SCD_OUTPUT=$(VIEW_CASE_LOGS)/$(1).out \
  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(3) > $(VIEW_CASE_LOGS)/$(1).log 2>&1; then \
  echo "views-test: $(1) was not refused" >&2; exit 1; fi; \
  grep -F "$(4)" $(VIEW_CASE_LOGS)/$(1).log || { \
  echo "views-test: $(1) stopped without \"$(4)\", see $(VIEW_CASE_LOGS)/$(1).log" >&2; exit 1; }

.PHONY: views-test
views-test: $(LANE_BUILD)/4_place.odb
	mkdir -p $(VIEW_CASE_LOGS)
	@$(call view_case,timing_source,SCD_VIEW=liberty,flow/common/views.tcl,a timing model needs SCD_SPEF)
	@$(call view_case,absent_spef,SCD_VIEW=liberty SCD_SPEF=$(VIEW_CASES)/absent.spef, \
	  flow/common/views.tcl,cannot read file $(VIEW_CASES)/absent.spef)
	@$(call view_case,driving_cell,SCD_VIEW=liberty SCD_CLOCK_BUDGET=$(LANE_CLOCK_BUDGET_slow) \
	  SCD_SDC=$(VIEW_CASES)/driving_cell.sdc,flow/common/views.tcl,would count a driving cell)
	@$(call view_case,cell_antenna,SCD_ANTENNA_LEFS=$(VIEW_CASES)/cells_without_antenna.lef \
	  SCD_ABSTRACT=$(VIEW_CASES)/abstract_without_pins.lef,flow/common/abstract_antenna.tcl,no antenna area for)
	@$(call view_case,abstract_pins,SCD_ANTENNA_LEFS=$(LANE_CELL_LEF) \
	  SCD_ABSTRACT=$(VIEW_CASES)/abstract_without_pins.lef,flow/common/abstract_antenna.tcl,0 in the abstract)
	@echo "views-test: all five cases refused"

.PHONY: clean-lane
clean-lane:
	rm -rf $(LANE_BUILD)

# CORE
# The core's flow adds its own targets and appends to these lists.
CORE_TARGETS ?=
SIGNOFF_TARGETS ?=
-include $(wildcard flow/scd_core/core.mk)
-include $(wildcard flow/scd_lane/backend.mk)
-include $(wildcard flow/scd_core/backend.mk)
-include $(wildcard flow/common/handoff.mk)
-include $(wildcard scripts/sim/sim.mk)
-include $(wildcard scripts/checks/checks.mk)

# Full rebuild through every level, in order, then the sign-off runs.
# The project's own checks read the hand-off views and the final databases,
# the floorplan and scan rules the placed ones.
# Run make -k signoff to see every result past the first failure.
.PHONY: signoff-runs signoff-checks
signoff: lane $(CORE_TARGETS) $(SIGNOFF_TARGETS) signoff-runs signoff-checks

signoff-checks: handoff
	$(MAKE) --no-print-directory -k utilization-check clock-tree-check flat-timing lane-budget-check model-check antenna-levels-check \
	  check-floorplan check-floorplan-lane scan-sim reset-sim scan-table-test

# SCAN AND BIST NOTES
# The chain table of the scan and BIST notes, traced on the final databases.
# Give the runs that built them: make scan-table SCAN_RUNS="lane-g6 and core-g36"
.PHONY: scan-table scan-table-test
scan-table:
	@[ -n "$(SCAN_RUNS)" ] || { echo "scan-table: give the runs that built the databases in SCAN_RUNS" >&2; exit 1; }
	env SCAN_RUNS="$(SCAN_RUNS)" BUILD=$(BUILD) $(OPENROAD) -exit -no_init -threads 2 scripts/doc/scan_table.tcl

# A stitch record that does not match the lane's chains must stop the table
# and leave the notes as they are.
SCAN_TABLE_CASE = $(BUILD)/doc/cases
scan-table-test:
	rm -rf $(SCAN_TABLE_CASE)
	mkdir -p $(SCAN_TABLE_CASE)
	cp doc/test.rst $(SCAN_TABLE_CASE)/test.rst
	if env SCAN_RUNS=case SCAN_LANE_RECORD=tests/cases/doc/scan_record_swapped.txt \
	  SCAN_DOCUMENT=$(SCAN_TABLE_CASE)/test.rst SCAN_ORDER=$(SCAN_TABLE_CASE)/order.txt BUILD=$(BUILD) \
	  $(OPENROAD) -exit -no_init -threads 2 scripts/doc/scan_table.tcl > $(SCAN_TABLE_CASE)/log 2>&1; then \
	  echo "scan-table-test: the swapped stitch record was not refused" >&2; exit 1; fi
	grep -q "differs" $(SCAN_TABLE_CASE)/log || { echo "scan-table-test: stopped for another reason, see $(SCAN_TABLE_CASE)/log" >&2; exit 1; }
	cmp -s doc/test.rst $(SCAN_TABLE_CASE)/test.rst || { echo "scan-table-test: the notes were changed" >&2; exit 1; }
	@echo "scan-table-test: the swapped stitch record was refused"

signoff-runs: lane $(CORE_TARGETS)
	signoff run signoff/scd_lane.toml --out $(SIGNOFF_OUT)/scd_lane
	signoff run signoff/scd_core.toml --out $(SIGNOFF_OUT)/scd_core

# MODEL
.PHONY: model model-test
model-test:
	python3 model/test_model.py

model: model-test
	python3 model/scd_model.py --summary --shots 2000

# CONTINUOUS INTEGRATION
# The function checks and the physical checks run side by side. The lane is
# taken through placement; the core is judged on its synthesized netlist.
SIGNOFF_OUT = $(BUILD)/signoff
CI_TARGETS ?=
CI_TARGETS += reset-sim-rtl reset-sim-test scan-sim-lane
.PHONY: ci ci-function ci-physical ci-flow ci-early
ci:
	$(MAKE) --no-print-directory -k -j2 SCAN_SOURCE=4_place ci-function ci-physical

ci-function: model-test
	signoff run signoff/scd_core.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_function

ci-physical: ci-early $(CI_TARGETS)

ci-flow: place-lane report-lane

ci-early: ci-flow synth-core
	signoff run signoff/scd_lane.toml --early $(LANE_BUILD)/4_place.odb --out $(SIGNOFF_OUT)/ci_lane_early
	signoff run signoff/scd_core.toml --early $(CORE_BUILD)/1_synth.v --out $(SIGNOFF_OUT)/ci_core_early
