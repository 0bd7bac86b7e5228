CORE_BACKEND_TCL = $(CORE_FLOW)/settings.tcl $(CORE_FLOW)/corners.tcl flow/common/wire_rc.tcl $(CORE_FLOW)/stage_report.tcl \
  $(CORE_FLOW)/route_layers.tcl $(CORE_FLOW)/hold.tcl $(CORE_FLOW)/antennas.tcl $(CORE_FLOW)/twins.tcl flow/common/supplies.tcl $(CORE_SDC)

# Clock insertion inside the lane at the slow and fast corners. The placed
# lane's views are written with LANE_CLOCK_BUDGET in place of its tree, and
# that budget stands for the lane here.
CORE_LANE_LATENCY ?= slow $(LANE_CLOCK_BUDGET_slow) fast $(LANE_CLOCK_BUDGET_fast)
core_backend_env = $(core_stage_env) CORE_LANE_LATENCY="$(CORE_LANE_LATENCY)"

# THREADS
# Placement and routing depend on the thread count, so every stage of the
# core from placement on runs on one pinned count. The setting is private,
# so a stage reached through another keeps its own. The core's back end runs
# beside the lane's (8 threads) under make -j2, on 15 cores.
CORE_THREADS = 6
$(CORE_BUILD)/4_place.odb $(CORE_BUILD)/5_cts.odb $(CORE_BUILD)/6_1_grt.odb $(CORE_BUILD)/6_2_route.odb \
  $(CORE_BUILD)/6_2_route_slow.spef $(CORE_BUILD)/6_2_route_typical.spef $(CORE_BUILD)/6_2_route_fast.spef \
  $(CORE_BUILD)/6_3_eco.odb $(CORE_BUILD)/6_3_eco_slow.spef $(CORE_BUILD)/6_3_eco_typical.spef \
  $(CORE_BUILD)/6_3_eco_fast.spef $(CORE_BUILD)/6_4_eco.odb $(CORE_BUILD)/6_4_eco_slow.spef \
  $(CORE_BUILD)/6_4_eco_typical.spef $(CORE_BUILD)/6_4_eco_fast.spef $(CORE_BUILD)/6_5_eco.odb \
  $(CORE_BUILD)/6_final.odb: private NUM_CORES = $(CORE_THREADS)

.PHONY: cts-core grt-core route-core eco-core final-core gds-core
cts-core: $(CORE_BUILD)/5_cts.odb
grt-core: $(CORE_BUILD)/6_1_grt.odb
route-core: $(CORE_BUILD)/6_2_route.odb
eco-core: $(CORE_BUILD)/6_5_eco.odb
final-core: $(CORE_BUILD)/6_final.odb
gds-core: $(CORE_BUILD)/6_final.gds
SIGNOFF_TARGETS += gds-core

# Clock tree, branches for the lanes and the test clock mux, and timing
# repair against the built tree.
$(CORE_KEYS)/cts: FORCE | $(CORE_BUILD)/4_place.odb
	@$(STAMP) $@ $(CORE_KEYS)/place $(CORE_FLOW)/cts.tcl $(CORE_FLOW)/slew_levels.tcl flow/common/tree_geometry.tcl $(CORE_BACKEND_TCL) -- $(CORE_LANE_LATENCY)

$(CORE_BUILD)/5_cts.odb: $(CORE_KEYS)/cts
	$(call openroad_stage,$(core_backend_env),$(CORE_FLOW)/cts.tcl,$(CORE_LOGS)/5_cts.log)

# Global route, repair on its parasitics, and antenna diodes.
$(CORE_KEYS)/grt: FORCE | $(CORE_BUILD)/5_cts.odb
	@$(STAMP) $@ $(CORE_KEYS)/cts $(CORE_FLOW)/global_route.tcl $(CORE_BACKEND_TCL)

$(CORE_BUILD)/6_1_grt.odb: $(CORE_KEYS)/grt
	$(call openroad_stage,$(core_backend_env),$(CORE_FLOW)/global_route.tcl,$(CORE_LOGS)/6_1_grt.log)

# Detailed route, with a cap on the router's iterations.
CORE_ROUTE_ITERATIONS ?= 20

$(CORE_KEYS)/route: FORCE | $(CORE_BUILD)/6_1_grt.odb
	@$(STAMP) $@ $(CORE_KEYS)/grt $(CORE_FLOW)/route.tcl flow/common/eco_place.tcl $(CORE_FLOW)/routed_antennas.tcl $(CORE_BACKEND_TCL) -- $(CORE_ROUTE_ITERATIONS)

$(CORE_BUILD)/6_2_route.odb: $(CORE_KEYS)/route
	$(call openroad_stage,$(core_backend_env) CORE_ROUTE_ITERATIONS=$(CORE_ROUTE_ITERATIONS), \
	  $(CORE_FLOW)/route.tcl,$(CORE_LOGS)/6_2_route.log)

# The routed core's parasitics at ss, tt and ff, each from the kit's rules for
# that corner and in a session of its own, since extraction changes the
# wires that it reads.
CORE_EXTRACT_slow = $(SCD_EXTRACT_slow)
CORE_EXTRACT_typical = $(SCD_EXTRACT_typical)
CORE_EXTRACT_fast = $(SCD_EXTRACT_fast)

# core_spef: extraction of stage $(1) (key $(2)) at corner $(3), key $(4).
define core_spef
$$(CORE_KEYS)/$(4): FORCE | $$(CORE_BUILD)/$(1).odb
	@$$(STAMP) $$@ $$(CORE_KEYS)/$(2) $$(CORE_FLOW)/extract.tcl flow/common/wire_rc.tcl $$(CORE_EXTRACT_$(3))

$$(CORE_BUILD)/$(1)_$(3).spef: $$(CORE_KEYS)/$(4)
	$$(call openroad_stage,$$(core_stage_env) CORE_EXTRACT_RULES=$$(CORE_EXTRACT_$(3)) CORE_INPUT=$(1) CORE_SPEF=$$@, \
	  $$(CORE_FLOW)/extract.tcl,$$(CORE_LOGS)/$(1)_spef_$(3).log)
endef
$(foreach corner,slow typical fast,$(eval $(call core_spef,6_2_route,route,$(corner),route_spef_$(corner))))
$(foreach corner,slow typical fast,$(eval $(call core_spef,6_3_eco,eco,$(corner),eco_spef_$(corner))))

# ECO on the routed core: slew, capacitance, setup and hold repair on the
# kit's extraction, with only the touched nets and those with routing
# violations routed again. Three rounds, each on the extraction of the one
# before: 6_2_route to 6_3_eco (key eco), 6_3_eco to 6_4_eco (key eco2),
# 6_4_eco to 6_5_eco (key eco3).
# The ECO's detailed route runs in sessions of its own. One that stops on a
# pin without an access point (DRT-1231) names the pin's net and ends with
# code 3; the next session routes that net again first. Four such restarts
# at most.
# The rounds time the lanes on the routed lane's models, as sign-off does.
# The placed lane's models give its clock pin the load of every flop, and
# with them the lane pins' clock read 0.1 ns later at ff than on the routed
# lane (core-g41). The ECO waits for the lane's back end.
# core_eco: round from stage $(1) (key $(2), extraction keys $(3)_*) to
# stage $(4), key $(5).
CORE_ECO_LANE_FILES = $(foreach corner,$(SCD_CORNERS),$(LANE_VIEWS)/scd_lane_$(SCD_LABEL_$(corner)).lib) \
  $(LANE_BUILD)/scan_chains.txt
core_eco_env = $(core_backend_env) LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
  CORE_LANE_MODEL=$(abspath $(LANE_VIEWS)/scd_lane_$(SCD_LABEL_fast).lib) \
  CORE_LANE_CHAINS=$(abspath $(LANE_BUILD)/scan_chains.txt)

define core_eco
$$(CORE_KEYS)/$(5): FORCE | $$(CORE_BUILD)/$(1)_slow.spef $$(CORE_BUILD)/$(1)_typical.spef \
  $$(CORE_BUILD)/$(1)_fast.spef $$(CORE_ECO_LANE_FILES)
	@$$(STAMP) $$@ $$(CORE_KEYS)/$(3)_slow $$(CORE_KEYS)/$(3)_typical $$(CORE_KEYS)/$(3)_fast \
	  $$(CORE_FLOW)/eco.tcl $$(CORE_FLOW)/eco_route.tcl $(CORE_FLOW)/routed_antennas.tcl \
	  $$(CORE_BACKEND_TCL) $$(CORE_ECO_LANE_FILES) -- $$(CORE_ROUTE_ITERATIONS)

$$(CORE_BUILD)/$(4).odb: $$(CORE_KEYS)/$(5)
	rm -f $$(CORE_BUILD)/$(4)_access.txt $$(CORE_BUILD)/$(4)_counts.tcl
	$$(call openroad_stage,$$(core_eco_env) CORE_ROUTE_ITERATIONS=$$(CORE_ROUTE_ITERATIONS) \
	  CORE_ECO_INPUT=$(1) CORE_ECO_OUTPUT=$(4) \
	  CORE_SPEF_SLOW=$$(CORE_BUILD)/$(1)_slow.spef CORE_SPEF_FAST=$$(CORE_BUILD)/$(1)_fast.spef \
	  CORE_SPEF_TYPICAL=$$(CORE_BUILD)/$(1)_typical.spef, \
	  $$(CORE_FLOW)/eco.tcl,$$(CORE_LOGS)/$(4).log)
	for attempt in 1 2 3 4 5; do \
	  rc=0; $$(call openroad_stage,$$(core_eco_env) CORE_ROUTE_ITERATIONS=$$(CORE_ROUTE_ITERATIONS) \
	    CORE_ECO_OUTPUT=$(4),$$(CORE_FLOW)/eco_route.tcl,$$(CORE_LOGS)/$(4)_route_$$$$attempt.log) || rc=$$$$?; \
	  if [ $$$$rc -eq 0 ]; then exit 0; fi; \
	  if [ $$$$rc -ne 3 ]; then echo "eco_route: stopped with code $$$$rc" >&2; exit $$$$rc; fi; \
	done; \
	echo "eco_route: the router stopped on pins without access points five times" >&2; exit 1
endef
$(eval $(call core_eco,6_2_route,route,route_spef,6_3_eco,eco))
$(eval $(call core_eco,6_3_eco,eco,eco_spef,6_4_eco,eco2))
$(foreach corner,slow typical fast,$(eval $(call core_spef,6_4_eco,eco2,$(corner),eco2_spef_$(corner))))
$(eval $(call core_eco,6_4_eco,eco2,eco2_spef,6_5_eco,eco3))

# Fill and the final database, with its DEF and netlist.
$(CORE_KEYS)/final: FORCE | $(CORE_BUILD)/6_5_eco.odb
	@$(STAMP) $@ $(CORE_KEYS)/eco3 $(CORE_FLOW)/finish.tcl $(CORE_BACKEND_TCL)

$(CORE_BUILD)/6_final.odb $(CORE_BUILD)/6_final.def $(CORE_BUILD)/6_final.v &: $(CORE_KEYS)/final
	$(call openroad_stage,$(core_backend_env),$(CORE_FLOW)/finish.tcl,$(CORE_LOGS)/6_final.log)

# GDS: the standard cells, the SRAMs from the kit and the lane's own GDS,
# merged by cell name. The layer file names its LEFs relative to the DEF's
# folder, so both are given by their real paths; with a path through a link
# the stream loses its vias with only a warning.
CORE_LYT = $(CORE_BUILD)/klayout.lyt
CORE_LANE_GDS = $(LANE_BUILD)/6_final.gds
CORE_GDS_FILES = $(SCD_PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
  $(foreach master,$(SRAM_MASTERS),$(SRAM_KIT)/gds/$(master).gds) $(CORE_LANE_GDS)

$(CORE_LYT): $(SCD_PLATFORM_DIR)/sky130hd.lyt $(SRAM_VIEW_FILES) $(LANE_VIEWS)/scd_lane.lef
	mkdir -p $(CORE_BUILD)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(SCD_PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	  $(SCD_PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(foreach master,$(SRAM_MASTERS),$$(realpath $(SRAM_VIEWS)/$(master).lef)) \
	  $$(realpath $(LANE_VIEWS)/scd_lane.lef) \
	  --reference-dir $$(realpath $(CORE_BUILD))

$(CORE_BUILD)/6_final.gds: $(CORE_BUILD)/6_final.def $(CORE_LYT) $(CORE_LANE_GDS)
	$(TIME) klayout -zz -rd design_name=scd_core -rd in_def=$$(realpath $<) \
	  -rd in_files="$(CORE_GDS_FILES)" -rd seal_file= \
	  -rd out_file=$(CORE_BUILD)/6_final.tmp.gds -rd tech_file=$$(realpath $(CORE_LYT)) \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(CORE_LOGS)/6_gds.log
	@! grep -q "creating dummy macro" $(CORE_LOGS)/6_gds.log || { \
	  echo "6_final.gds: KLayout did not find some cells in the LEF and wrote placeholders (see $(CORE_LOGS)/6_gds.log)" >&2; exit 1; }
	mv $(CORE_BUILD)/6_final.tmp.gds $@
