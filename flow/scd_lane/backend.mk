LANE_BACKEND_TCL = $(LANE_COMMON_TCL) flow/scd_lane/stage_report.tcl flow/common/tree_geometry.tcl \
  flow/common/eco_place.tcl

# THREADS
# Placement and routing depend on the thread count, so every stage of the
# lane from placement on runs on one pinned count.
LANE_THREADS = 8
$(LANE_BUILD)/4_place.odb $(LANE_BUILD)/5_cts.odb $(LANE_BUILD)/6_1_grt.odb $(LANE_BUILD)/6_2_route.odb \
  $(LANE_BUILD)/6_3_eco.odb $(LANE_BUILD)/6_4_eco.odb $(LANE_BUILD)/6_5_size.odb \
  $(LANE_BUILD)/6_final.odb: private NUM_CORES = $(LANE_THREADS)

.PHONY: cts-lane grt-lane route-lane eco-lane final-lane gds-lane
cts-lane: $(LANE_BUILD)/5_cts.odb
grt-lane: $(LANE_BUILD)/6_1_grt.odb
route-lane: $(LANE_BUILD)/6_2_route.odb
eco-lane: $(LANE_BUILD)/6_5_size.odb
final-lane: $(LANE_BUILD)/6_final.odb
gds-lane: $(LANE_BUILD)/6_final.gds
SIGNOFF_TARGETS += gds-lane

# Clock tree, then timing repair against the built tree.
# LANE_TREE=tool builds the tool's tree in place of the slew tree.
LANE_TREE ?= slew

$(LANE_KEYS)/cts: FORCE | $(LANE_BUILD)/4_place.odb
	@$(STAMP) $@ $(LANE_KEYS)/place flow/scd_lane/cts.tcl flow/scd_lane/$(LANE_TREE)_tree.tcl \
	  flow/scd_lane/clock_slew.tcl flow/scd_lane/clock_split.tcl flow/common/scan.tcl $(LANE_BACKEND_TCL) -- $(LANE_TREE)

$(LANE_BUILD)/5_cts.odb: $(LANE_KEYS)/cts
	$(call openroad_stage,$(lane_stage_env) SCD_LANE_TREE=$(LANE_TREE) \
	  SCD_INPUT=$(abspath $(LANE_BUILD)/4_place.odb) \
	  SCD_OUTPUT=$(abspath $@),flow/scd_lane/cts.tcl,$(LANE_LOGS)/5_cts.log)

# Global route, repair on its parasitics, and antenna diodes.
$(LANE_KEYS)/grt: FORCE | $(LANE_BUILD)/5_cts.odb
	@$(STAMP) $@ $(LANE_KEYS)/cts flow/scd_lane/global_route.tcl \
	  flow/scd_lane/clock_slew.tcl flow/scd_lane/clock_split.tcl $(LANE_BACKEND_TCL)

$(LANE_BUILD)/6_1_grt.odb: $(LANE_KEYS)/grt
	$(call openroad_stage,$(lane_stage_env) SCD_INPUT=$(abspath $(LANE_BUILD)/5_cts.odb) \
	  SCD_OUTPUT=$(abspath $@),flow/scd_lane/global_route.tcl,$(LANE_LOGS)/6_1_grt.log)

# Detailed route, with a cap on the router's iterations. The lane at 50%
# (lane-g7) stood at 45 violations after 20 iterations, with the last ones
# at one to two minutes each.
LANE_ROUTE_ITERATIONS ?= 40

$(LANE_KEYS)/route: FORCE | $(LANE_BUILD)/6_1_grt.odb
	@$(STAMP) $@ $(LANE_KEYS)/grt flow/scd_lane/route.tcl $(LANE_BACKEND_TCL) \
	  -- $(LANE_ROUTE_ITERATIONS)

$(LANE_BUILD)/6_2_route.odb: $(LANE_KEYS)/route
	$(call openroad_stage,$(lane_stage_env) SCD_INPUT=$(abspath $(LANE_BUILD)/6_1_grt.odb) \
	  SCD_OUTPUT=$(abspath $@) SCD_ROUTE_ITERATIONS=$(LANE_ROUTE_ITERATIONS), \
	  flow/scd_lane/route.tcl,$(LANE_LOGS)/6_2_route.log)

# ECO on the routed lane: slew, capacitance and setup repair on extracted
# parasitics, with only the touched nets routed again.

# Extraction changes the wires that it reads, so each corner's parasitics
# of the routed lane come from a session of their own.
LANE_ECO_CORNERS = slow fast

define lane_route_spef
$(LANE_KEYS)/route_spef_$(1): FORCE | $(LANE_BUILD)/6_2_route.odb
	@$$(STAMP) $$@ $(LANE_KEYS)/route flow/common/views.tcl $(LANE_COMMON_TCL) $(SCD_EXTRACT_$(1))

$(LANE_BUILD)/6_2_route_$(1).spef: $(LANE_KEYS)/route_spef_$(1)
	$$(call openroad_stage,$$(lane_stage_env) SCD_VIEW=spef SCD_INPUT=$$(abspath $(LANE_BUILD)/6_2_route.odb) \
	  SCD_EXTRACT_RULES=$(SCD_EXTRACT_$(1)) SCD_OUTPUT=$$(abspath $$@), \
	  flow/common/views.tcl,$(LANE_LOGS)/6_2_spef_$(1).log)
endef
$(foreach corner,$(LANE_ECO_CORNERS),$(eval $(call lane_route_spef,$(corner))))

# The ECO's detailed route starts from a routed lane with its touched nets
# open. On lane-g5b it stopped at 20 iterations with one short left, so no
# antenna round ran; it gets the router's default of 64.
LANE_ECO_ROUTE_ITERATIONS ?= 64

$(LANE_KEYS)/eco: FORCE | $(foreach corner,$(LANE_ECO_CORNERS),$(LANE_BUILD)/6_2_route_$(corner).spef)
	@$(STAMP) $@ $(foreach corner,$(LANE_ECO_CORNERS),$(LANE_KEYS)/route_spef_$(corner)) \
	  flow/scd_lane/eco.tcl flow/common/antenna_round.tcl flow/scd_lane/clock_slew.tcl flow/scd_lane/clock_split.tcl $(LANE_BACKEND_TCL) -- $(LANE_ECO_ROUTE_ITERATIONS)

$(LANE_BUILD)/6_3_eco.odb: $(LANE_KEYS)/eco
	$(call openroad_stage,$(lane_stage_env) SCD_INPUT=$(abspath $(LANE_BUILD)/6_2_route.odb) \
	  SCD_SPEF_SLOW=$(abspath $(LANE_BUILD)/6_2_route_slow.spef) \
	  SCD_SPEF_FAST=$(abspath $(LANE_BUILD)/6_2_route_fast.spef) \
	  SCD_OUTPUT=$(abspath $@) SCD_ROUTE_ITERATIONS=$(LANE_ECO_ROUTE_ITERATIONS), \
	  flow/scd_lane/eco.tcl,$(LANE_LOGS)/6_3_eco.log)

# A second round on the first round's extraction. The ECO's detailed route
# gives new wire to nets that it did not touch: on lane-g6 a clock gate
# enable net of 83 pins went from 652 to 702 fF and from 1.31 to 1.51 ns of
# slew, over the 1.5 ns limit. The second round repairs such nets.
define lane_eco_spef
$(LANE_KEYS)/eco_spef_$(1): FORCE | $(LANE_BUILD)/6_3_eco.odb
	@$$(STAMP) $$@ $(LANE_KEYS)/eco flow/common/views.tcl $(LANE_COMMON_TCL) $(SCD_EXTRACT_$(1))

$(LANE_BUILD)/6_3_eco_$(1).spef: $(LANE_KEYS)/eco_spef_$(1)
	$$(call openroad_stage,$$(lane_stage_env) SCD_VIEW=spef SCD_INPUT=$$(abspath $(LANE_BUILD)/6_3_eco.odb) \
	  SCD_EXTRACT_RULES=$(SCD_EXTRACT_$(1)) SCD_OUTPUT=$$(abspath $$@), \
	  flow/common/views.tcl,$(LANE_LOGS)/6_3_spef_$(1).log)
endef
$(foreach corner,$(LANE_ECO_CORNERS),$(eval $(call lane_eco_spef,$(corner))))

$(LANE_KEYS)/eco2: FORCE | $(foreach corner,$(LANE_ECO_CORNERS),$(LANE_BUILD)/6_3_eco_$(corner).spef)
	@$(STAMP) $@ $(foreach corner,$(LANE_ECO_CORNERS),$(LANE_KEYS)/eco_spef_$(corner)) \
	  flow/scd_lane/eco.tcl flow/common/antenna_round.tcl flow/scd_lane/clock_slew.tcl flow/scd_lane/clock_split.tcl $(LANE_BACKEND_TCL) -- $(LANE_ECO_ROUTE_ITERATIONS)

$(LANE_BUILD)/6_4_eco.odb: $(LANE_KEYS)/eco2
	$(call openroad_stage,$(lane_stage_env) SCD_INPUT=$(abspath $(LANE_BUILD)/6_3_eco.odb) \
	  SCD_SPEF_SLOW=$(abspath $(LANE_BUILD)/6_3_eco_slow.spef) \
	  SCD_SPEF_FAST=$(abspath $(LANE_BUILD)/6_3_eco_fast.spef) \
	  SCD_OUTPUT=$(abspath $@) SCD_ROUTE_ITERATIONS=$(LANE_ECO_ROUTE_ITERATIONS), \
	  flow/scd_lane/eco.tcl,$(LANE_LOGS)/6_4_eco.log)

# Buffers over their limits on the second round's extraction are sized up
# in place, with only their nets routed again.
define lane_eco2_spef
$(LANE_KEYS)/eco2_spef_$(1): FORCE | $(LANE_BUILD)/6_4_eco.odb
	@$$(STAMP) $$@ $(LANE_KEYS)/eco2 flow/common/views.tcl $(LANE_COMMON_TCL) $(SCD_EXTRACT_$(1))

$(LANE_BUILD)/6_4_eco_$(1).spef: $(LANE_KEYS)/eco2_spef_$(1)
	$$(call openroad_stage,$$(lane_stage_env) SCD_VIEW=spef SCD_INPUT=$$(abspath $(LANE_BUILD)/6_4_eco.odb) \
	  SCD_EXTRACT_RULES=$(SCD_EXTRACT_$(1)) SCD_OUTPUT=$$(abspath $$@), \
	  flow/common/views.tcl,$(LANE_LOGS)/6_4_spef_$(1).log)
endef
$(foreach corner,$(LANE_ECO_CORNERS),$(eval $(call lane_eco2_spef,$(corner))))

$(LANE_KEYS)/size: FORCE | $(foreach corner,$(LANE_ECO_CORNERS),$(LANE_BUILD)/6_4_eco_$(corner).spef)
	@$(STAMP) $@ $(foreach corner,$(LANE_ECO_CORNERS),$(LANE_KEYS)/eco2_spef_$(corner)) \
	  flow/scd_lane/size.tcl flow/common/antenna_round.tcl $(LANE_BACKEND_TCL) -- $(LANE_ECO_ROUTE_ITERATIONS)

$(LANE_BUILD)/6_5_size.odb: $(LANE_KEYS)/size
	$(call openroad_stage,$(lane_stage_env) SCD_INPUT=$(abspath $(LANE_BUILD)/6_4_eco.odb) \
	  SCD_SPEF_SLOW=$(abspath $(LANE_BUILD)/6_4_eco_slow.spef) \
	  SCD_SPEF_FAST=$(abspath $(LANE_BUILD)/6_4_eco_fast.spef) \
	  SCD_OUTPUT=$(abspath $@) SCD_ROUTE_ITERATIONS=$(LANE_ECO_ROUTE_ITERATIONS), \
	  flow/scd_lane/size.tcl,$(LANE_LOGS)/6_5_size.log)

# Fill and the final database, with its DEF and netlist.
$(LANE_KEYS)/final: FORCE | $(LANE_BUILD)/6_5_size.odb
	@$(STAMP) $@ $(LANE_KEYS)/size flow/scd_lane/finish.tcl flow/common/supplies.tcl \
	  $(LANE_BACKEND_TCL)

$(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.def $(LANE_BUILD)/6_final.v &: $(LANE_KEYS)/final
	$(call openroad_stage,$(lane_stage_env) SCD_INPUT=$(abspath $(LANE_BUILD)/6_5_size.odb) \
	  SCD_OUTPUT=$(abspath $(LANE_BUILD)/6_final.odb),flow/scd_lane/finish.tcl,$(LANE_LOGS)/6_final.log)

# GDS. The layer file names its LEFs relative to the DEF's folder, so both
# are given by their real paths; with a path through the build link the
# stream loses its vias with only a warning.
LANE_LYT = $(LANE_BUILD)/klayout.lyt

$(LANE_LYT): $(SCD_PLATFORM_DIR)/sky130hd.lyt
	mkdir -p $(LANE_BUILD)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(SCD_PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	  $(SCD_PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  --reference-dir $$(realpath $(LANE_BUILD))

$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_final.def $(LANE_LYT)
	$(TIME) klayout -zz -rd design_name=scd_lane -rd in_def=$$(realpath $<) \
	  -rd in_files="$(SCD_PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds" -rd seal_file= \
	  -rd out_file=$(LANE_BUILD)/6_final.tmp.gds -rd tech_file=$$(realpath $(LANE_LYT)) \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LANE_LOGS)/6_gds.log
	@! grep -q "creating dummy macro" $(LANE_LOGS)/6_gds.log || { \
	  echo "6_final.gds: KLayout did not find some cells in the LEF and wrote placeholders (see $(LANE_LOGS)/6_gds.log)" >&2; exit 1; }
	mv $(LANE_BUILD)/6_final.tmp.gds $@
