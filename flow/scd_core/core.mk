CORE_BUILD ?= $(BUILD)/scd_core
CORE_RTL_DIR ?= rtl
CORE_RTL_FILES := $(shell tclsh scripts/flow/rtl_files.tcl scd_core $(CORE_RTL_DIR) 2>/dev/null)
CORE_ORFS = $(CORE_BUILD)/orfs
CORE_ORFS_RESULTS = $(CORE_ORFS)/results/sky130hd/scd_core/base
CORE_KEYS = $(CORE_BUILD)/keys
CORE_LOGS = $(CORE_BUILD)/logs
CORE_FLOW = flow/scd_core
CORE_SDC = $(CORE_FLOW)/flow.sdc $(wildcard constraints/scd_core/*.sdc)

# SRAM RUN-TIME VIEWS
SRAM_VIEWS = $(BUILD)/views
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEW_FILES = $(foreach master,$(SRAM_MASTERS),$(SRAM_VIEWS)/$(master).lef \
  $(SRAM_VIEWS)/$(master)_TT_1p8V_25C.lib)
SRAM_PIN_LIMITS = $(SRAM_VIEWS)/sram_pin_limits.tsv

.PHONY: sram-views
sram-views: $(SRAM_VIEW_FILES) $(SRAM_PIN_LIMITS)

$(CORE_KEYS)/views: FORCE
	@$(STAMP) $@ scripts/views/sram_views.tcl \
	  $(foreach master,$(SRAM_MASTERS),$(SRAM_KIT)/lef/$(master).lef $(SRAM_KIT)/lib/$(master)_TT_1p8V_25C.lib)

$(SRAM_VIEW_FILES) $(SRAM_PIN_LIMITS) &: $(CORE_KEYS)/views
	mkdir -p $(CORE_LOGS)
	tclsh scripts/views/sram_views.tcl $(SRAM_VIEWS) | tee $(CORE_LOGS)/sram_views.log

# STAGES
# The core is laid out on the placed lane's views.
LANE_VIEW_FILES = $(LANE_PLAN_VIEW_FILES)
core_stage_env = CORE_BUILD=$(CORE_BUILD) SRAM_VIEWS=$(SRAM_VIEWS) LANE_VIEWS=$(LANE_PLAN_VIEWS)

.PHONY: synth-core floorplan-core pdn-core place-core clean-core
synth-core: $(CORE_BUILD)/1_synth.odb
floorplan-core: $(CORE_BUILD)/2_floorplan.odb
pdn-core: $(CORE_BUILD)/3_pdn.odb
place-core: $(CORE_BUILD)/4_place.odb $(CORE_BUILD)/reports/4_place.rpt
CORE_TARGETS += place-core check-floorplan

# Synthesis: ORFS in a work area of its own, rebuilt from scratch.
# The ORFS make runs one job at a time (-j1): its rule for 1_2_yosys.v and
# 1_2_yosys.sdc names two targets without grouping them, so under a parallel
# make it starts two Yosys runs in the same results folder, which then write
# mem.json at the same time (seen in a CI run as a JSON error in mem_dump.py).
$(CORE_KEYS)/synth: FORCE | $(SRAM_VIEW_FILES) $(LANE_VIEW_FILES)
	@[ -n "$(CORE_RTL_FILES)" ] || { echo "no scd_core under $(CORE_RTL_DIR)" >&2; exit 1; }
	@$(STAMP) $@ $(CORE_RTL_FILES) $(CORE_SDC) $(CORE_FLOW)/config.mk $(CORE_FLOW)/canonicalize.tcl flow/common/platform.mk \
	  flow/common/kit.mk flow/common/synth.tcl $(SRAM_VIEW_FILES) $(LANE_VIEW_FILES) \
	  -- $(FLOW_HOME) $(PDK_ROOT)

$(CORE_BUILD)/1_synth.odb: $(CORE_KEYS)/synth
	rm -rf $(CORE_ORFS)
	mkdir -p $(CORE_LOGS)
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(CORE_FLOW)/config.mk) \
	  WORK_HOME=$(abspath $(CORE_ORFS)) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	  CORE_RTL_FILES="$(abspath $(CORE_RTL_FILES))" \
	  SRAM_VIEWS=$(abspath $(SRAM_VIEWS)) LANE_VIEWS=$(abspath $(LANE_PLAN_VIEWS)) \
	  synth 2>&1 | tee $(CORE_LOGS)/1_synth.log
	cp $(CORE_ORFS_RESULTS)/1_2_yosys.v $(CORE_BUILD)/1_synth.v
	cp $(CORE_ORFS)/reports/sky130hd/scd_core/base/synth_stat.txt $(CORE_BUILD)/synth_stat.txt
	cp $(CORE_ORFS_RESULTS)/1_synth.odb $@

# Floorplan: outline, blocks, channels, taps and pins.
$(CORE_KEYS)/floorplan: FORCE | $(CORE_BUILD)/1_synth.odb
	@$(STAMP) $@ $(CORE_KEYS)/synth $(CORE_FLOW)/floorplan.tcl $(CORE_FLOW)/settings.tcl \
	  -- $(FLOW_HOME)

$(CORE_BUILD)/2_floorplan.odb: $(CORE_KEYS)/floorplan
	$(call openroad_stage,$(core_stage_env),$(CORE_FLOW)/floorplan.tcl,$(CORE_LOGS)/2_floorplan.log)

# Power grid.
$(CORE_KEYS)/pdn: FORCE | $(CORE_BUILD)/2_floorplan.odb
	@$(STAMP) $@ $(CORE_KEYS)/floorplan $(CORE_FLOW)/pdn.tcl

$(CORE_BUILD)/3_pdn.odb: $(CORE_KEYS)/pdn
	$(call openroad_stage,$(core_stage_env),$(CORE_FLOW)/pdn.tcl,$(CORE_LOGS)/3_pdn.log)

# Placement with scan.
$(CORE_KEYS)/place: FORCE | $(CORE_BUILD)/3_pdn.odb
	@$(STAMP) $@ $(CORE_KEYS)/pdn $(CORE_FLOW)/place.tcl $(CORE_FLOW)/scan.tcl flow/common/supplies.tcl \
	  $(CORE_FLOW)/corners.tcl flow/common/wire_rc.tcl $(CORE_FLOW)/settings.tcl $(CORE_SDC)

$(CORE_BUILD)/4_place.odb: $(CORE_KEYS)/place
	$(call openroad_stage,$(core_stage_env),$(CORE_FLOW)/place.tcl,$(CORE_LOGS)/4_place.log)

# Report: utilization, slack at the slow corner and channel widths.
$(CORE_KEYS)/report: FORCE | $(CORE_BUILD)/4_place.odb
	@$(STAMP) $@ $(CORE_KEYS)/place $(CORE_FLOW)/report.tcl

$(CORE_BUILD)/reports/4_place.rpt: $(CORE_KEYS)/report
	mkdir -p $(dir $@)
	$(call openroad_stage,$(core_stage_env) CORE_STAGE=4_place,$(CORE_FLOW)/report.tcl,$@)

clean-core:
	rm -rf $(CORE_BUILD)

# FLOORPLAN AND SCAN RULES
floorplan_check = $(call openroad_stage,$(1),scripts/checks/floorplan_rules.tcl,$(2))

.PHONY: check-floorplan check-floorplan-lane check-floorplan-test
check-floorplan: $(CORE_BUILD)/4_place.odb
	$(call floorplan_check,FLOORPLAN_DB=$< FLOORPLAN_SETTINGS=$(CORE_FLOW)/settings.tcl \
	  FLOORPLAN_CHAINS=required,$(CORE_LOGS)/check_floorplan.log)

check-floorplan-lane: $(LANE_BUILD)/4_place.odb
	$(call floorplan_check,FLOORPLAN_DB=$< \
	  FLOORPLAN_SETTINGS="flow/common/platform.mk flow/scd_lane/config.mk flow/scd_lane/place.tcl" \
	  FLOORPLAN_CHAINS=required,$(CORE_LOGS)/check_floorplan_lane.log)

# Each bad input must fail the check with its own message.
FLOORPLAN_CASES = tests/cases/floorplan
check-floorplan-test:
	mkdir -p $(CORE_BUILD)/floorplan_cases
	tclsh scripts/checks/floorplan_cases.tcl $(FLOORPLAN_CASES) $(CORE_BUILD)/floorplan_cases

CI_TARGETS += check-floorplan-test check-floorplan-lane
