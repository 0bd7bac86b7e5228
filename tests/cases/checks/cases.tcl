# NAME CHECK SETTINGS EXPECTED
# SETTINGS are environment variables over the check's defaults in
# scripts/checks/check_cases.tcl; paths without a folder are in this one.
# Every line of EXPECTED must appear in the output. A case that expects a
# FAIL line must also end with a non-zero exit, and any other case with zero.

# FLAT TIMING
setup_clean flat_timing {FLAT_CORNER slow} {
    {PASS link: scd_core with u_lane0, u_lane1, u_lane2, u_lane3}
    {PASS annotation: every loaded net}
    {PASS setup: func at ss_100C_1v60, WNS 7.}
}
hold_clean flat_timing {FLAT_CORNER fast} {
    {PASS hold: func at ff_n40C_1v95, WNS 0.}
}
setup_negative flat_timing {FLAT_CORNER slow FLAT_SDC tight_clock.sdc} {
    {FAIL setup: func at ss_100C_1v60, WNS -}
}
hold_negative flat_timing {FLAT_CORNER fast FLAT_SDC hold_margin.sdc} {
    {FAIL hold: func at ff_n40C_1v95, WNS -}
}
spef_missing_net flat_timing {FLAT_LANE_SPEF lane_missing_net.spef} {
    {FAIL annotation: 4 loaded drivers have no parasitics or only part of them, such as u_lane0/u_first_reg/Q}
}
lane_not_linked flat_timing {FLAT_LANE_NETLIST core.v} {
    {FAIL link: link_design: Warning}
}
netlist_absent flat_timing {FLAT_LANE_NETLIST absent.v} {
    {FAIL input: FLAT_LANE_NETLIST names tests/cases/checks/absent.v, which is not readable}
}

# CLOCK TREE
tree_clean clock_tree {} {
    {PASS sinks: clk reaches 9 sinks}
    {PASS insertion: func at ss_100C_1v60}
    {PASS skew: func at ss_100C_1v60}
    {PASS slew: func at ss_100C_1v60}
}
insertion_over clock_tree {CHECK_LIMITS limits_insertion.tcl} {
    {FAIL insertion: func at ss_100C_1v60, 0.}
    {PASS skew: func at ss_100C_1v60}
}
skew_over clock_tree {CHECK_LIMITS limits_skew.tcl} {
    {PASS insertion: func at ss_100C_1v60}
    {FAIL skew: func at ss_100C_1v60, 0.}
}
slew_over clock_tree {FLAT_CORE_SPEF core_heavy_clock.spef} {
    {PASS skew: func at ss_100C_1v60}
    {FAIL slew: func at ss_100C_1v60}
    {at u_core_reg/CLK}
}

# UTILIZATION AND CHANNELS
lane_sparse utilization {CHECK_LEVEL scd_lane CHECK_DB lane_sparse.def} {
    {PASS utilization: 27.5% of 200 um2 core area, limit 50.0%}
}
lane_dense utilization {CHECK_LEVEL scd_lane CHECK_DB lane_dense.def} {
    {FAIL utilization: 72.5% of 200 um2 core area, limit 50.0%}
}
lanes_stacked utilization {CHECK_LEVEL scd_core CHECK_DB lanes_stacked.def} {
    {PASS channel: three channels of 30.00, 30.00, 30.00 um, limit 30.00 um}
}
lanes_wide utilization {CHECK_LEVEL scd_core CHECK_DB lanes_wide.def} {
    {FAIL channel: u_lane0 to u_lane1 35.00 um, limit 30.00 um}
}
database_swapped utilization {CHECK_LEVEL scd_lane CHECK_DB lanes_stacked.def} {
    {FAIL input: tests/cases/checks/lanes_stacked.def holds scd_core, not scd_lane}
}

# TIMING MODEL
# The models are written by core_model.tcl in this folder.
model_clean model_check {} {
    {PASS model: tests/cases/checks/core_model.lib read and timed on its own}
    {PASS model: setup, hold and clock to output within}
}
model_setup_shifted model_check {MODEL_LIB core_model_setup_shifted.lib} {
    {FAIL setup: data_in rise at the rise edge of clk: model -0.236 ns, flat -0.136 ns, -0.100 ns optimistic}
}
model_arc_missing model_check {MODEL_LIB core_model_arc_missing.lib} {
    {FAIL latest: data_out rise at the rise edge of clk: no arc in the model}
}
model_wrong_corner model_check {MODEL_CORNER fast} {
    {FAIL latest: data_out rise at the rise edge of clk: model 1.}
}
model_absent model_check {MODEL_LIB absent.lib} {
    {FAIL input: MODEL_LIB names tests/cases/checks/absent.lib, which is not readable}
}
