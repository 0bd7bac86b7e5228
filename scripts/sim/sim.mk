# SIMULATION SETTINGS
SIM_BUILD = $(BUILD)/sim
SIM_CASES = tests/cases/sim
SIM_TIMEOUT = 300
SIM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_KIT_MODELS = $(SIM_KIT)/primitives.v $(SIM_KIT)/sky130_fd_sc_hd.v
SIM_SRAM_MODELS = tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
SIM_RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])' 2>/dev/null)

# Kit cells in the RTL switch in zero time. In netlists every flop and latch
# takes 1 ns while clock gates and buffers take none, so the clocks are ideal
# and no branch of a tree can race the data.
SIM_RTL_DELAY = -DUNIT_DELAY=
SIM_GATE_DELAY = -DUNIT_DELAY=\#1

# $(call sim_compile,IMAGE,TOP,OPTIONS,FILES)
sim_compile = mkdir -p $(dir $(1)) && iverilog -g2012 -DFUNCTIONAL $(3) -s $(2) -o $(1) \
  $(4) $(SIM_KIT_MODELS) >$(1).log 2>&1 || { cat $(1).log; exit 1; }

# $(call sim_pass,IMAGE,PLUSARGS,LOG,PASS_LINE)
sim_pass = timeout $(SIM_TIMEOUT) vvp -n $(1) $(2) 2>&1 | tee $(3).tmp \
  && { grep -q '^$(4)' $(3).tmp || { echo "$(3).tmp: no '$(4)' line" >&2; exit 1; }; } \
  && mv $(3).tmp $(3)

# $(call sim_fail,IMAGE,PLUSARGS,LOG,MESSAGE): the run must fail, and say why.
sim_fail = if timeout $(SIM_TIMEOUT) vvp -n $(1) $(2) >$(3) 2>&1; then \
    echo "$(3): the bad input passed" >&2; exit 1; fi; \
  grep -q ' FAIL:' $(3) && grep -Eq '$(4)' $(3) \
    || { cat $(3); echo "$(3): did not fail with '$(4)'" >&2; exit 1; }; \
  echo "$(3): fails as it must ($(4))"

.PHONY: reset-sim reset-sim-rtl reset-sim-gates reset-sim-test
.PHONY: scan-sim scan-sim-lane scan-sim-core scan-sim-test
SIGNOFF_TARGETS += reset-sim scan-sim

# Compiled images are kept for reruns by hand.
.SECONDARY: $(foreach bench,core lane,$(SIM_BUILD)/reset/$(bench)_rtl.vvp $(SIM_BUILD)/reset/$(bench)_gates.vvp) \
  $(SIM_BUILD)/scan/scd_lane.vvp $(SIM_BUILD)/scan/scd_core.vvp

# RESET
RESET_BUILD = $(SIM_BUILD)/reset

reset-sim: reset-sim-rtl reset-sim-gates
reset-sim-rtl: $(RESET_BUILD)/core_rtl.log $(RESET_BUILD)/lane_rtl.log
reset-sim-gates: $(RESET_BUILD)/core_gates.log $(RESET_BUILD)/lane_gates.log

$(RESET_BUILD)/%_rtl.vvp: scripts/sim/reset_%_tb.sv design.json $(SIM_RTL_FILES) $(SIM_SRAM_MODELS)
	@[ -n "$(SIM_RTL_FILES)" ] || { echo "no RTL files read from design.json" >&2; exit 1; }
	$(call sim_compile,$@,reset_$*_tb,$(SIM_RTL_DELAY),$< $(SIM_RTL_FILES) $(SIM_SRAM_MODELS))

# The synthesized netlists are X-pessimistic where the RTL is optimistic
# (an unknown if condition takes the else branch), so both are run.
$(RESET_BUILD)/core_gates.vvp: scripts/sim/reset_core_tb.sv $(CORE_BUILD)/1_synth.odb $(LANE_BUILD)/1_synth.odb
	$(call sim_compile,$@,reset_core_tb,$(SIM_GATE_DELAY),$< $(CORE_BUILD)/1_synth.v \
	  $(LANE_BUILD)/1_synth.v $(SIM_SRAM_MODELS))

$(RESET_BUILD)/lane_gates.vvp: scripts/sim/reset_lane_tb.sv $(LANE_BUILD)/1_synth.odb
	$(call sim_compile,$@,reset_lane_tb,$(SIM_GATE_DELAY),$< $(LANE_BUILD)/1_synth.v)

$(RESET_BUILD)/%.log: $(RESET_BUILD)/%.vvp
	$(call sim_pass,$<,,$@,RESET PASS)

# Each case is a patch that removes one flop's reset from a copy of the RTL.
RESET_TEST = $(SIM_BUILD)/reset_test

# $(call reset_case,PATCH,BENCH,MESSAGE)
define reset_case
rm -rf $(RESET_TEST)/$(1)
mkdir -p $(RESET_TEST)/$(1)
cp --parents $(SIM_RTL_FILES) $(RESET_TEST)/$(1)
patch -s -p1 -d $(RESET_TEST)/$(1) < $(SIM_CASES)/$(1).patch
$(call sim_compile,$(RESET_TEST)/$(1)/sim.vvp,reset_$(2)_tb,$(SIM_RTL_DELAY),scripts/sim/reset_$(2)_tb.sv \
  $(addprefix $(RESET_TEST)/$(1)/,$(SIM_RTL_FILES)) $(SIM_SRAM_MODELS))
$(call sim_fail,$(RESET_TEST)/$(1)/sim.vvp,,$(RESET_TEST)/$(1)/sim.log,$(3))
endef

reset-sim-test:
	@[ -n "$(SIM_RTL_FILES)" ] || { echo "no RTL files read from design.json" >&2; exit 1; }
	$(call reset_case,regs_rdata_no_reset,core,FAIL apb_rdata unknown)
	$(call reset_case,lane_mask_valid_no_reset,lane,FAIL msk_valid unknown)

# SCAN
SCAN_BUILD = $(SIM_BUILD)/scan

# $(call scan_netlist,LEVEL,FOLDER,ENVIRONMENT)
scan_netlist = $(call openroad_stage,SIM_DATABASE=$(scan_database_$(1)) SIM_NETLIST=$(2)/$(1).v \
  SIM_CHAINS=$(2)/$(1)_chains.txt SIM_CHAINS_TRACED=4 $(call scan_environment_$(1),$(2)) $(3),\
  scripts/sim/scan_netlist.tcl,$(2)/$(1)_netlist.log)

# The lanes are empty modules at the core, which checks its own chains 0 to 3.
# The chains are shifted on the final databases, with the tree, repair,
# hold and antenna cells in place. SCAN_SOURCE=4_place takes the placed
# ones instead, as CI does, since it never routes. The failing cases always
# run on the placed databases.
SCAN_SOURCE ?= 6_final
ifeq ($(filter 4_place 6_final,$(SCAN_SOURCE)),)
$(error SCAN_SOURCE is 4_place or 6_final, not "$(SCAN_SOURCE)")
endif
scan_database_scd_lane = $(LANE_BUILD)/$(SCAN_SOURCE).odb
scan_database_scd_core = $(CORE_BUILD)/$(SCAN_SOURCE).odb
scan_environment_scd_lane = SIM_CHAIN_RECORD=$(LANE_BUILD)/scan_chains.txt
scan_environment_scd_core = SIM_STUBS=scd_lane SIM_STUB_FILE=$(1)/scd_lane_stub.v
scan_options_scd_core = -Pscan_tb.CORE=1
scan_files_scd_core = $(1)/scd_lane_stub.v $(SIM_SRAM_MODELS)

scan-sim: scan-sim-lane scan-sim-core
scan-sim-lane: $(SCAN_BUILD)/scd_lane.log
scan-sim-core: $(SCAN_BUILD)/scd_core.log

$(SCAN_BUILD)/scd_lane.v $(SCAN_BUILD)/scd_lane_chains.txt &: $(scan_database_scd_lane) scripts/sim/scan_netlist.tcl
	$(call scan_netlist,scd_lane,$(SCAN_BUILD))

$(SCAN_BUILD)/scd_core.v $(SCAN_BUILD)/scd_core_chains.txt $(SCAN_BUILD)/scd_lane_stub.v &: \
  $(scan_database_scd_core) scripts/sim/scan_netlist.tcl
	$(call scan_netlist,scd_core,$(SCAN_BUILD))

$(SCAN_BUILD)/%.vvp: scripts/sim/scan_tb.sv $(SCAN_BUILD)/%.v $(SCAN_BUILD)/%_chains.txt
	$(call sim_compile,$@,scan_tb,$(SIM_GATE_DELAY) $(scan_options_$*),$< $(SCAN_BUILD)/$*.v \
	  $(call scan_files_$*,$(SCAN_BUILD)))

$(SCAN_BUILD)/%.log: $(SCAN_BUILD)/%.vvp
	$(call sim_pass,$<,+chains=$(SCAN_BUILD)/$*_chains.txt,$@,SCAN PASS)

# Each case edits the database after the chains are traced, so the bench
# still expects the intact lengths.
SCAN_TEST = $(SIM_BUILD)/scan_test

# $(call scan_case,CASE,LEVEL,MESSAGE)
define scan_case
rm -rf $(SCAN_TEST)/$(1)
$(call scan_netlist,$(2),$(SCAN_TEST)/$(1),SIM_CASE=$(SIM_CASES)/$(1).tcl SIM_DATABASE=$(scan_case_database_$(2)))
$(call sim_compile,$(SCAN_TEST)/$(1)/sim.vvp,scan_tb,$(SIM_GATE_DELAY) $(scan_options_$(2)),scripts/sim/scan_tb.sv $(SCAN_TEST)/$(1)/$(2).v $(call scan_files_$(2),$(SCAN_TEST)/$(1)))
$(call sim_fail,$(SCAN_TEST)/$(1)/sim.vvp,+chains=$(SCAN_TEST)/$(1)/$(2)_chains.txt,$(SCAN_TEST)/$(1)/sim.log,$(3))
endef

scan_case_database_scd_lane = $(LANE_BUILD)/4_place.odb
scan_case_database_scd_core = $(CORE_BUILD)/4_place.odb

# A trace case edits the database before the chains are traced, and the
# trace itself must fail. It needs the core's region trees, so it runs on the
# core's final database, and only once the intact chains of that database
# have traced cleanly, or a case would pass on the database's own fault.
scan_trace_database = $(CORE_BUILD)/6_final.odb

# $(call scan_trace_case,CASE,MESSAGE)
define scan_trace_case
rm -rf $(SCAN_TEST)/$(1) && mkdir -p $(SCAN_TEST)/$(1)
if env SIM_DATABASE=$(scan_trace_database) SIM_NETLIST=$(SCAN_TEST)/$(1)/scd_core.v \
    SIM_CHAINS=$(SCAN_TEST)/$(1)/scd_core_chains.txt SIM_CHAINS_TRACED=4 \
    $(call scan_environment_scd_core,$(SCAN_TEST)/$(1)) SIM_TRACE_CASE=$(SIM_CASES)/$(1).tcl \
    $(OPENROAD) -exit -no_init scripts/sim/scan_netlist.tcl >$(SCAN_TEST)/$(1)/trace.log 2>&1; then \
  echo "$(SCAN_TEST)/$(1)/trace.log: the bad input passed" >&2; exit 1; fi; \
grep -Eq '$(2)' $(SCAN_TEST)/$(1)/trace.log \
  || { cat $(SCAN_TEST)/$(1)/trace.log; echo "$(SCAN_TEST)/$(1)/trace.log: did not fail with '$(2)'" >&2; exit 1; }; \
echo "$(SCAN_TEST)/$(1)/trace.log: fails as it must ($(2))"
endef

scan-sim-test: $(scan_case_database_scd_lane) $(scan_case_database_scd_core) $(scan_trace_database) \
  $(SCAN_BUILD)/scd_core.v
	$(call scan_case,scan_open_input,scd_lane,chain 1 FAIL.*measured -1 cycles)
	$(call scan_case,scan_skip_flop,scd_core,chain 2 FAIL)
	$(call scan_trace_case,scan_lockup_missing,without a lockup latch)
	$(call scan_trace_case,scan_lockup_wrong_tree,lockup latch .* is clocked by)
