# NAME CHECK SETTINGS EXPECTED
# SETTINGS are environment variables over the check's defaults in
# scripts/checks/check_cases.tcl; paths without a folder are in this one.
# Every line of EXPECTED must appear in the output. A case that expects a
# FAIL line must also end with a non-zero exit, and any other case with zero.

# FLAT TIMING
slow_clean flat_timing {FLAT_CORNER slow} {
    {PASS link: scd_core with u_lane0, u_lane1, u_lane2, u_lane3}
    {PASS annotation: every loaded net}
    {PASS setup: func at ss_100C_1v60, WNS 7.}
    {PASS hold: func at ss_100C_1v60, WNS 0.}
}
fast_clean flat_timing {FLAT_CORNER fast} {
    {PASS setup: func at ff_n40C_1v95, WNS 8.}
    {PASS hold: func at ff_n40C_1v95, WNS 0.}
}
setup_negative flat_timing {FLAT_CORNER slow FLAT_SDC tight_clock.sdc} {
    {FAIL setup: func at ss_100C_1v60, WNS -}
}
hold_negative flat_timing {FLAT_CORNER fast FLAT_SDC hold_margin.sdc} {
    {FAIL hold: func at ff_n40C_1v95, WNS -}
}
# The same input hold is met at ff and missed at ss.
hold_slow_only flat_timing {FLAT_CORNER slow FLAT_SDC hold_slow.sdc} {
    {PASS setup: func at ss_100C_1v60, WNS 7.}
    {FAIL hold: func at ss_100C_1v60, WNS -0.052 ns, TNS -0.052 ns, 1 endpoints failing, worst at u_core_reg/D}
}
hold_slow_only_at_ff flat_timing {FLAT_CORNER fast FLAT_SDC hold_slow.sdc} {
    {PASS hold: func at ff_n40C_1v95, WNS 0.061 ns, TNS 0.000 ns, 0 endpoints failing, worst at u_core_reg/D}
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
    {PASS lane pin: func at ss_100C_1v60}
    {PASS lane tree: func at ss_100C_1v60}
    {PASS insertion: func at ss_100C_1v60}
    {PASS skew: func at ss_100C_1v60}
    {PASS slew: func at ss_100C_1v60}
}
insertion_over clock_tree {CHECK_LIMITS limits_insertion.tcl} {
    {FAIL insertion: func at ss_100C_1v60, 0.}
    {PASS skew: func at ss_100C_1v60}
}
lane_pin_late clock_tree {CHECK_LIMITS limits_lane_pin.tcl} {
    {FAIL lane pin: func at ss_100C_1v60, 0.}
    {PASS lane tree: func at ss_100C_1v60}
}
lane_tree_late clock_tree {CHECK_LIMITS limits_lane_tree.tcl} {
    {PASS lane pin: func at ss_100C_1v60}
    {FAIL lane tree: func at ss_100C_1v60, 0.}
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

# LANE BUDGET
budget_slow_clean lane_budget {} {
    {PASS budget: constraints/scd_lane/func.sdc}
    {PASS link: scd_core with u_lane0, u_lane1, u_lane2, u_lane3 as instances of the model}
    {PASS rnd_ inputs: func at ss_100C_1v60, setup margin 4.}
    {PASS rnd_ outputs: func at ss_100C_1v60, setup margin 6.}
    {PASS setup: func at ss_100C_1v60, worst margin 4.358 ns at u_lane0/rnd_valid, 0 of 8 pins over}
    {PASS rnd_ inputs: func at ss_100C_1v60, hold margin 1.}
    {PASS rnd_ outputs: func at ss_100C_1v60, hold margin 0.}
    {PASS hold: func at ss_100C_1v60, worst margin 0.429 ns at u_lane0/rnd_ready, 0 of 8 pins over}
}
budget_fast_clean lane_budget {FLAT_CORNER fast} {
    {PASS rnd_ inputs: func at ff_n40C_1v95, setup margin 5.}
    {PASS rnd_ outputs: func at ff_n40C_1v95, setup margin 6.}
    {PASS setup: func at ff_n40C_1v95, worst margin 5.668 ns at u_lane0/rnd_valid, 0 of 8 pins over}
    {PASS rnd_ inputs: func at ff_n40C_1v95, hold margin 0.}
    {PASS rnd_ outputs: func at ff_n40C_1v95, hold margin 0.}
    {PASS hold: func at ff_n40C_1v95, worst margin 0.222 ns at u_lane0/rnd_valid, 0 of 8 pins over}
}
budget_tight lane_budget {LANE_SDC lane_tight.sdc} {
    {FAIL rnd_ inputs: func at ss_100C_1v60, u_lane0/rnd_valid uses 1.}
    {FAIL rnd_ inputs: func at ss_100C_1v60, u_lane3/rnd_valid uses 1.}
    {FAIL rnd_ outputs: func at ss_100C_1v60, u_lane0/rnd_ready uses 0.}
    {FAIL setup: func at ss_100C_1v60, worst margin -1.142 ns at u_lane0/rnd_valid, 8 of 8 pins over}
    {PASS hold: func at ss_100C_1v60}
}
budget_slow_net lane_budget {FLAT_CORE_SPEF core_lanes_slow_net.spef} {
    {FAIL rnd_ inputs: func at ss_100C_1v60, u_lane0/rnd_valid uses 8.}
    {PASS rnd_ outputs: func at ss_100C_1v60, setup margin 6.}
}
budget_hold_rule lane_budget {FLAT_CORNER fast LANE_SDC lane_hold.sdc} {
    {FAIL rnd_ inputs: func at ff_n40C_1v95, u_lane0/rnd_valid changes 2.}
}
# The lane's clock takes 1.70 to 2.10 ns inside it at ss and 0.40 to 0.50 ns
# at ff, so rnd_valid from the core changes before the lane's reference at ss
# alone.
budget_hold_slow_tree lane_budget {LANE_MODEL lane_slow_tree_%.lib} {
    {PASS setup: func at ss_100C_1v60, worst margin 4.}
    {FAIL rnd_ inputs: func at ss_100C_1v60, u_lane0/rnd_valid changes 0.128 ns earlier than its budget allows}
    {FAIL hold: func at ss_100C_1v60, worst margin -0.128 ns at u_lane0/rnd_valid, 4 of 8 pins over}
}
budget_hold_slow_tree_at_ff lane_budget {FLAT_CORNER fast LANE_MODEL lane_slow_tree_%.lib} {
    {PASS rnd_ inputs: func at ff_n40C_1v95, hold margin 0.122 ns at u_lane0/rnd_valid over 4 pins}
    {PASS hold: func at ff_n40C_1v95, worst margin 0.122 ns at u_lane0/rnd_valid, 0 of 8 pins over}
}
budget_unbudgeted lane_budget {LANE_SDC lane_unbudgeted.sdc} {
    {FAIL rnd_ outputs: u_lane0/rnd_ready has no output delay (max) in tests/cases/checks/lane_unbudgeted.sdc}
    {FAIL setup: func at ss_100C_1v60, worst margin 4.358 ns at u_lane0/rnd_valid, 0 of 4 pins over, 8 other failures above}
    {FAIL hold: func at ss_100C_1v60, worst margin 1.422 ns at u_lane0/rnd_valid, 0 of 4 pins over, 8 other failures above}
}
budget_other_lane lane_budget {FLAT_CORE_NETLIST core.v} {
    {FAIL link: link_design: Warning 201: tests/cases/checks/core.v line 12, instance u_lane0 port d not found.}
}
budget_model_absent lane_budget {LANE_MODEL absent.lib} {
    {FAIL input: LANE_MODEL names tests/cases/checks/absent.lib, which is not readable}
}

# UTILIZATION AND CHANNELS
lane_in_band utilization {CHECK_LEVEL scd_lane CHECK_DB lane_band.def} {
    {PASS utilization: 50.6% of 200 um2 core area, band 49.0% to 51.0%}
}
lane_sparse utilization {CHECK_LEVEL scd_lane CHECK_DB lane_sparse.def} {
    {FAIL utilization: 27.5% of 200 um2 core area, band 49.0% to 51.0%}
}
lane_dense utilization {CHECK_LEVEL scd_lane CHECK_DB lane_dense.def} {
    {FAIL utilization: 72.5% of 200 um2 core area, band 49.0% to 51.0%}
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
model_internal model_check {MODEL_SDC clock_internal.sdc} {
    {PASS model: tests/cases/checks/core_model.lib read and timed on its own}
    {PASS model: setup, hold and clock to output within}
}
model_internal_missing model_check {MODEL_SDC clock_internal_missing.sdc} {
    {FAIL model: the constraints name u_missing_reg, which is in neither the model nor the flat core}
}
model_absent model_check {MODEL_LIB absent.lib} {
    {FAIL input: MODEL_LIB names tests/cases/checks/absent.lib, which is not readable}
}

# ANTENNAS ACROSS THE LANE'S EDGE
# The core's wire is judged on 0.06 um2 and the lane's gate is 0.126 um2.
antenna_clean antenna_levels {} {
    {PASS antenna levels: 2 ratios at 2 lane pins, worst 192.86 against 400.00 at u_lane0/rnd_data[0] on met3 (side area)}
}
antenna_core_at_limit antenna_levels {CHECK_CORE_REPORT antenna_core_long.rpt} {
    {PASS antenna levels: 2 ratios at 2 lane pins, worst 240.48 against 400.00}
}
# The abstract gives the port buffer's 0.2475 um2 that the lane no longer has.
antenna_abstract_gate antenna_levels {CHECK_LANE_ABSTRACT antenna_lane_true_gate.lef} {
    {over: u_lane0/rnd_data[0] met3 side area 639.29 (50.00 lane, 589.29 core) against 400.00}
    {FAIL antenna levels: 1 over the limit}
}
antenna_lane_metal antenna_levels {CHECK_LANE_REPORT antenna_lane_metal.rpt CHECK_CORE_REPORT antenna_core_long.rpt} {
    {FAIL antenna levels: 1 over the limit, 2 ratios at 2 lane pins, worst 440.48 against 400.00}
}
antenna_unread antenna_levels {CHECK_LANE_REPORT antenna_lane_unread.rpt} {
    {FAIL input: tests/cases/checks/antenna_lane_unread.rpt: unread line}
}
antenna_report_absent antenna_levels {CHECK_CORE_REPORT absent.rpt} {
    {FAIL input: CHECK_CORE_REPORT names tests/cases/checks/absent.rpt, which is not readable}
}
