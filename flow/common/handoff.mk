# HAND-OFF VIEWS
# The SDC of each mode is written by the timer from the mode's files, so it
# stands alone, with every sourced file, variable and reference register of
# the port budgets resolved. Comments are lost on the way, so the reasons for
# the exceptions are read in the mode files.
HANDOFF = $(BUILD)/handoff
HANDOFF_LANE = $(HANDOFF)/scd_lane
HANDOFF_CORE = $(HANDOFF)/scd_core
HANDOFF_MODES = func bist shift

.PHONY: handoff handoff-lane handoff-core
handoff: handoff-lane handoff-core

# Both levels hand off the routed lane's views.
LANE_ROUTED_VIEW_FILES = $(LANE_VIEWS)/scd_lane.lef \
  $(foreach corner,$(SCD_CORNERS),$(LANE_VIEWS)/scd_lane_$(SCD_LABEL_$(corner)).lib)

# LANE
HANDOFF_LANE_VIEWS = scd_lane.lef $(foreach corner,$(SCD_CORNERS),scd_lane_$(SCD_LABEL_$(corner)).lib)
HANDOFF_LANE_SPEFS = $(foreach corner,$(SCD_CORNERS),scd_lane_$(SCD_LABEL_$(corner)).spef)
HANDOFF_LANE_FILES = $(addprefix $(HANDOFF_LANE)/,scd_lane.gds $(HANDOFF_LANE_SPEFS) scd_lane.v scd_lane.pg.v \
  $(HANDOFF_LANE_VIEWS) $(foreach mode,$(HANDOFF_MODES),scd_lane_$(mode).sdc))
HANDOFF_LANE_SDC = $(wildcard constraints/scd_lane/*.sdc) /opt/signoff/sdc.tcl

handoff-lane: $(HANDOFF_LANE_FILES)

$(HANDOFF_LANE)/scd_lane.gds: $(LANE_BUILD)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

define lane_handoff_spef
$(HANDOFF_LANE)/scd_lane_$(SCD_LABEL_$(1)).spef: $(call lane_spef,$(1))
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(foreach corner,$(SCD_CORNERS),$(eval $(call lane_handoff_spef,$(corner))))

$(addprefix $(HANDOFF_LANE)/,$(HANDOFF_LANE_VIEWS)): $(HANDOFF_LANE)/%: $(LANE_VIEWS)/%
	mkdir -p $(dir $@)
	cp $< $@

$(LANE_KEYS)/handoff_netlist: FORCE | $(LANE_BUILD)/6_final.odb
	@$(STAMP) $@ $(LANE_KEYS)/final flow/common/views.tcl $(LANE_COMMON_TCL)

$(HANDOFF_LANE)/scd_lane.v $(HANDOFF_LANE)/scd_lane.pg.v &: $(LANE_KEYS)/handoff_netlist
	mkdir -p $(HANDOFF_LANE)
	$(call openroad_stage,$(lane_stage_env) SCD_VIEW=netlist SCD_INPUT=$(abspath $(LANE_BUILD)/6_final.odb) \
	  SCD_OUTPUT=$(abspath $(HANDOFF_LANE)/scd_lane.v),flow/common/views.tcl,$(LANE_LOGS)/handoff_netlist.log)

lane_spef_env = $(foreach corner,$(SCD_CORNERS),SCD_SPEF_$(corner)=$(abspath $(call lane_spef,$(corner))))

$(LANE_KEYS)/handoff_sdc: FORCE | $(LANE_SPEF_FILES)
	@$(STAMP) $@ $(foreach corner,$(SCD_CORNERS),$(LANE_KEYS)/spef_$(corner)) flow/common/views.tcl \
	  $(LANE_COMMON_TCL) $(HANDOFF_LANE_SDC)

define lane_handoff_sdc
$(HANDOFF_LANE)/scd_lane_$(1).sdc: $(LANE_KEYS)/handoff_sdc $(LANE_SPEF_FILES)
	mkdir -p $$(dir $$@)
	$$(call openroad_stage,$$(lane_stage_env) SCD_VIEW=sdc SCD_INPUT=$$(abspath $$(LANE_BUILD)/6_final.odb) \
	  $$(lane_spef_env) SCD_MODE_SDC=constraints/scd_lane/$(1).sdc \
	  SCD_OUTPUT=$$(abspath $$@),flow/common/views.tcl,$$(LANE_LOGS)/handoff_$(1)_sdc.log)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call lane_handoff_sdc,$(mode))))

# CORE
# The core's sessions read the SRAMs' typical view at every corner, and the
# lane's model of that corner.
core_handoff_spef = $(HANDOFF_CORE)/scd_core_$(SCD_LABEL_$(1)).spef
CORE_HANDOFF_SPEFS = $(foreach corner,$(SCD_CORNERS),$(call core_handoff_spef,$(corner)))
HANDOFF_CORE_FILES = $(CORE_HANDOFF_SPEFS) $(addprefix $(HANDOFF_CORE)/,scd_core.gds scd_core.lef scd_core.v scd_core.pg.v \
  $(foreach corner,$(SCD_CORNERS),scd_core_$(SCD_LABEL_$(corner)).lib) \
  $(foreach mode,$(HANDOFF_MODES),scd_core_$(mode).sdc))
HANDOFF_CORE_DB = $(CORE_BUILD)/6_final.odb
HANDOFF_CORE_SDC = $(CORE_FLOW)/flow.sdc $(wildcard constraints/scd_core/*.sdc) /opt/signoff/sdc.tcl
CORE_SRAM_LIBS = $(foreach master,$(SRAM_MASTERS),$(SRAM_VIEWS)/$(master)_TT_1p8V_25C.lib)
CORE_SRAM_LEFS = $(foreach master,$(SRAM_MASTERS),$(SRAM_VIEWS)/$(master).lef)
core_macro_libs = $(abspath $(CORE_SRAM_LIBS) $(LANE_VIEWS)/scd_lane_$(SCD_LABEL_$(1)).lib)
core_handoff_env = SCD_DESIGN=scd_core SCD_SDC=$(abspath $(CORE_FLOW)/flow.sdc) \
  SCD_BUILD=$(abspath $(CORE_BUILD)) SCD_INPUT=$(abspath $(HANDOFF_CORE_DB)) \
  SCD_SLOW_LIBS="$(SCD_SLOW_LIBS) $(call core_macro_libs,slow)" \
  SCD_FAST_LIBS="$(SCD_FAST_LIBS) $(call core_macro_libs,fast)" \
  SCD_TYPICAL_LIBS="$(SCD_TYPICAL_LIBS) $(call core_macro_libs,typical)"

handoff-core: $(HANDOFF_CORE_FILES)

$(HANDOFF_CORE)/scd_core.gds: $(CORE_BUILD)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

define core_handoff_spef_rule
$(CORE_KEYS)/handoff_spef_$(1): FORCE | $(HANDOFF_CORE_DB)
	@$$(STAMP) $$@ $(CORE_KEYS)/final flow/common/views.tcl $(LANE_COMMON_TCL) $(SCD_EXTRACT_$(1))

$(call core_handoff_spef,$(1)): $(CORE_KEYS)/handoff_spef_$(1)
	mkdir -p $$(dir $$@)
	$$(call openroad_stage,$$(core_handoff_env) SCD_VIEW=spef SCD_EXTRACT_RULES=$(SCD_EXTRACT_$(1)) \
	  SCD_OUTPUT=$$(abspath $$@),flow/common/views.tcl,$(CORE_LOGS)/handoff_spef_$(1).log)
endef
$(foreach corner,$(SCD_CORNERS),$(eval $(call core_handoff_spef_rule,$(corner))))
core_spef_env = $(foreach corner,$(SCD_CORNERS),SCD_SPEF_$(corner)=$(abspath $(call core_handoff_spef,$(corner))))
CORE_HANDOFF_SPEF_KEYS = $(foreach corner,$(SCD_CORNERS),$(CORE_KEYS)/handoff_spef_$(corner))

$(CORE_KEYS)/handoff_netlist: FORCE | $(HANDOFF_CORE_DB)
	@$(STAMP) $@ $(CORE_KEYS)/final flow/common/views.tcl $(LANE_COMMON_TCL)

$(HANDOFF_CORE)/scd_core.v $(HANDOFF_CORE)/scd_core.pg.v &: $(CORE_KEYS)/handoff_netlist
	mkdir -p $(HANDOFF_CORE)
	$(call openroad_stage,$(core_handoff_env) SCD_VIEW=netlist SCD_OUTPUT=$(abspath $(HANDOFF_CORE)/scd_core.v), \
	  flow/common/views.tcl,$(CORE_LOGS)/handoff_netlist.log)

# The abstract's input pins drive cells, SRAMs or lanes.
$(CORE_KEYS)/handoff_abstract: FORCE | $(HANDOFF_CORE_DB) $(CORE_SRAM_LEFS) $(LANE_VIEWS)/scd_lane.lef
	@$(STAMP) $@ $(CORE_KEYS)/final flow/common/views.tcl flow/common/abstract_antenna.tcl \
	  $(LANE_COMMON_TCL) $(LANE_CELL_LEF) $(CORE_SRAM_LEFS) $(LANE_VIEWS)/scd_lane.lef

$(HANDOFF_CORE)/scd_core.lef: $(CORE_KEYS)/handoff_abstract
	mkdir -p $(dir $@)
	$(call openroad_stage,$(core_handoff_env) SCD_VIEW=abstract \
	  SCD_OUTPUT=$(abspath $(CORE_BUILD)/scd_core.abstract.lef), \
	  flow/common/views.tcl,$(CORE_LOGS)/handoff_abstract.log)
	$(call openroad_stage,$(core_handoff_env) SCD_ABSTRACT=$(abspath $(CORE_BUILD)/scd_core.abstract.lef) \
	  SCD_ANTENNA_LEFS="$(LANE_CELL_LEF) $(abspath $(CORE_SRAM_LEFS) $(LANE_VIEWS)/scd_lane.lef)" \
	  SCD_OUTPUT=$(abspath $@),flow/common/abstract_antenna.tcl,$(CORE_LOGS)/handoff_antenna.log)

# Timing models, each corner in a session of its own, from the same SDC as
# the core's flow and without its driving cells.
$(CORE_KEYS)/handoff_liberty: FORCE | $(CORE_HANDOFF_SPEFS) $(CORE_SRAM_LIBS) $(LANE_ROUTED_VIEW_FILES)
	@$(STAMP) $@ $(CORE_HANDOFF_SPEF_KEYS) flow/common/views.tcl $(LANE_COMMON_TCL) \
	  $(HANDOFF_CORE_SDC) $(CORE_SRAM_LIBS) $(LANE_ROUTED_VIEW_FILES)

define core_handoff_liberty
$(HANDOFF_CORE)/scd_core_$(SCD_LABEL_$(1)).lib: $(CORE_KEYS)/handoff_liberty $(call core_handoff_spef,$(1))
	$$(call openroad_stage,$$(core_handoff_env) SCD_VIEW=liberty SCD_CORNER=$(1) \
	  SCD_SPEF=$$(abspath $(call core_handoff_spef,$(1))) SCD_OUTPUT=$$(abspath $$@), \
	  flow/common/views.tcl,$$(CORE_LOGS)/handoff_$(1).log)
endef
$(foreach corner,$(SCD_CORNERS),$(eval $(call core_handoff_liberty,$(corner))))

$(CORE_KEYS)/handoff_sdc: FORCE | $(CORE_HANDOFF_SPEFS) $(CORE_SRAM_LIBS) $(LANE_ROUTED_VIEW_FILES)
	@$(STAMP) $@ $(CORE_HANDOFF_SPEF_KEYS) flow/common/views.tcl $(LANE_COMMON_TCL) \
	  $(HANDOFF_CORE_SDC) $(CORE_SRAM_LIBS) $(LANE_ROUTED_VIEW_FILES)

define core_handoff_sdc
$(HANDOFF_CORE)/scd_core_$(1).sdc: $(CORE_KEYS)/handoff_sdc $(CORE_HANDOFF_SPEFS)
	$$(call openroad_stage,$$(core_handoff_env) SCD_VIEW=sdc $$(core_spef_env) \
	  SCD_MODE_SDC=constraints/scd_core/$(1).sdc SCD_OUTPUT=$$(abspath $$@), \
	  flow/common/views.tcl,$$(CORE_LOGS)/handoff_$(1)_sdc.log)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call core_handoff_sdc,$(mode))))

# COMMITTED VIEWS
# The core's abstract and timing models are committed under views/, each
# with a first line naming the make target that wrote it. Sign-off compares
# them with copies that carry the same line, rebuilt from the final layout.
HANDOFF_VIEWS = $(HANDOFF)/views
COMMITTED_VIEWS = views
CORE_VIEW_FILES = scd_core.lef $(foreach corner,$(SCD_CORNERS),scd_core_$(SCD_LABEL_$(corner)).lib)

.PHONY: handoff-views views
handoff-views: $(addprefix $(HANDOFF_VIEWS)/,$(CORE_VIEW_FILES))

$(HANDOFF_VIEWS)/%.lef: $(HANDOFF_CORE)/%.lef
	mkdir -p $(dir $@)
	{ echo "# Written by make views from the hand-off abstract $(notdir $<)"; cat $<; } > $@

$(HANDOFF_VIEWS)/%.lib: $(HANDOFF_CORE)/%.lib
	mkdir -p $(dir $@)
	{ echo "/* Written by make views from the hand-off timing model $(notdir $<) */"; cat $<; } > $@

views: handoff-views
	mkdir -p $(COMMITTED_VIEWS)
	cp $(addprefix $(HANDOFF_VIEWS)/,$(CORE_VIEW_FILES)) $(COMMITTED_VIEWS)/

signoff-runs: handoff-views

# MODEL CHECK
# The core's timing model of each corner against flat timing of the routed
# core and lanes, each corner in a session of its own, on the hand-off views
# as they stand, as flat-timing reads them. The sessions also write every
# output's earliest and latest arrival.
MODEL_CHECK_BUILD = $(CHECKS_BUILD)/model_check
MODEL_CORNERS = slow typical fast
model_env = $(flat_env) MODEL_LIB=$(HANDOFF_CORE)/scd_core_%.lib \
  SCD_TYPICAL_LIBS="$(SCD_TYPICAL_LIBS)" SCD_LABEL_typical=$(SCD_LABEL_typical)

.PHONY: model-check output-arrivals
model-check:
	rm -rf $(MODEL_CHECK_BUILD)
	mkdir -p $(MODEL_CHECK_BUILD)
	for corner in $(MODEL_CORNERS); do \
	  $(call check_session,$(STA) -no_splash -threads 1 -exit scripts/timing/model_check.tcl, \
	    $(model_env) MODEL_CORNER=$$corner MODEL_ARRIVALS=$(MODEL_CHECK_BUILD)/$$corner.arrivals, \
	    $(MODEL_CHECK_BUILD)/$$corner.log) & \
	done; wait
	tclsh scripts/checks/summary.tcl $(CHECKS_BUILD)/model_check.txt \
	  $(foreach corner,$(MODEL_CORNERS),$(MODEL_CHECK_BUILD)/$(corner).log)

# The table in the integration notes, from the last model check. Give the
# run's name: make output-arrivals ARRIVALS_RUN=core-g36
output-arrivals:
	@[ -n "$(ARRIVALS_RUN)" ] || { echo "output-arrivals: give the run's name in ARRIVALS_RUN" >&2; exit 1; }
	tclsh scripts/timing/arrivals_table.tcl doc/output_arrivals.rst $(ARRIVALS_RUN) \
	  $(foreach corner,$(MODEL_CORNERS),$(MODEL_CHECK_BUILD)/$(corner).arrivals)
