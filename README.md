# Zapaleria-SCD decoder core

Zapaleria-SCD is the collision-clustering surface-code decoder core of a
qubit-controller ASIC. It decodes two distance-9 logical qubits, X and Z
checks apart, in four identical lattice lanes that share an ingest unit, a
round buffer, a mask store and a row-wise peeler. Syndrome rounds arrive every
1 us on a 32-bit stream from the west, corrections leave on a 32-bit stream to
the east, and an APB3 register file on its own clock holds the settings and
the memory BIST. It is built in sky130 (`sky130_fd_sc_hd`) at 75 MHz, with
the lane hardened once and placed four times, and six OpenRAM SRAM macros.

![Routed core](runs/core_route.png)

The core of run core-g41 after detailed routing and its ECO rounds,
2,436.16 x 2,162.40 um (met2 blue, met3 green). The round buffer is on the
west, the four lanes are the empty column in the middle, with the nets that
cross the stack in the channels between them, and the mask store is on the
east, with the commit spine between the lanes and the mask store.

The design is defined in the [specification](doc/spec.rst), its ports and
registers in the [interface document](doc/interface.rst), and its review in
the [design review](doc/design_review.rst). The [verification
plan](doc/verification.rst), the [scan and BIST notes](doc/test.rst) and the
[integration notes](doc/integration.rst) complete the set.

## Status

A measurement of core-g40's GDS that counts the lanes' own metal and gates
found five core nets into lane inputs over the antenna side-area ratio on
met3 (566 against 400 at `u_lane2/rnd_data[35]`), which sign-off and the
flow's `check_antennas` had passed. The core was laid out on the placed
lane's abstract, which gave each input the gate of its port buffer
(0.2475 um2), while the routed lane has a 0.126 um2 delay cell there. The
placed abstract now gives every lane input 0.06 um2, and `make
antenna-levels-check` sums the core's and the lane's ratios at each lane
input. On the route of the core-g40 flow (probe-g40-route) that check fails
on 7 pins (544.20 against 400 at `u_lane2/rnd_data[35]`), and on the core
laid out again on the new abstract (core-g41) it passes, 237.68 against 400
at `u_lane1/rnd_data[13]` (checks-g41), as the [antenna
record](runs/antenna_levels.rst) shows. No GDS-level antenna run with the
lanes' metal was made here. The core testbench's `lanes` run now checks that
a lane's carry is gone after the lane is disabled, which a peeler keeping
its carry through `lane_clear` had passed.

Both levels pass `signoff` at the outlines that the specification fixes, on
the RTL of this commit, in every mode: the lane lane-g8c, 733.24 x 497.76 um
(364,978 um2) at 50.2% utilization (signoff-lane-g41), and the core core-g41
around it, 2,436.16 x 2,162.40 um (5,267,953 um2, aspect 1.127), SIGNOFF PASS
with its die-area goal met (signoff-core-g41). The design is not signed off:
the project's own checks on core-g41 (checks-g41) fail on flat hold at ff
(-0.004 ns at three ingest endpoints), on clock slew (four pins of one core
trunk at 0.170 ns, limit 150 ps), on the lane budget (now also hold at ff,
-0.007 ns at `u_lane1/msk_valid`) and on the model check, as the pending
list says. The figures below come from one build from an empty build
folder, stage by stage, with the flow of commit d69f151 (later commits
change the flow only in a comment, and the placed lane views made with it
are byte for byte the same): the lane was laid out again from synthesis and
every sign-off figure of lane-g8c came back, and the core was laid out from
synthesis on the new placed abstract. The table names the run behind each
figure. The RTL mends below went into new layout runs, so no ECO script or
metal change of an earlier layout was written for them and none is kept
apart.

The sixth mend holds the settings words that the core loads apart from the
readable `LANE_ENABLE` and `MAX_STEPS` registers: `presetn` alone clears
only the readable ones, so a write whose toggle is still crossing to `clk`
when `presetn` is asserted takes effect, and the core takes the reset
settings only at the release. The core's placement now puts the round load
muxes with their select flops in the load channel and the commit
arbitration on the spine, level with the middle of the stack, and repeats
the round bus, the mux inputs and the upper lanes' scan inputs with buf_16
every 300 um (the [core budget record](runs/core_budget_g40.rst)): from
core-g39 to core-g41 the round load inputs went from -3.402 to -0.675 ns
and the commit outputs from -1.718 to +0.589 ns of the lane budget at ss,
while `msk_ready` (-0.333 ns) and the test inputs at ff (-0.459 ns, from
-0.266 ns) got worse.

Before it the layout carries five mends of the RTL: the `presetn` release flips the
settings toggle on the edge on which `apb_ready` rises, where no write can
complete, so a settings write completing on the next edge is a second
change and the core takes the reset settings before it (the toggle's path
to its synchronizer is bounded at 5 ns for that), `presetn`
alone no longer reads as a settings write in the core (the settings toggle
keeps its level and is cleared only with both resets asserted), the lanes'
clock gates take their test enable from `scan_en` (so the lanes decode in
test mode with `scan_en` low, and scan capture observes the gates'
enables; the lane's `test_mode` port is gone), a `MAX_STEPS` lowered during
a decode stops it at its next growth step, and a `BIST_CONTROL` write made
while the core is in reset is held and run once the core is out of it,
while a request already raised or waiting behind one is still dropped by
either reset. Each has a bench test that fails on the RTL before it. Flat
timing and the lane budget check judge setup and hold at ss and at ff.

The flow: the core is laid out on the placed lane's views, which carry the
insertion budgets in place of the lane's tree, so its back end runs beside
the lane's (`make -k -j2 signoff`), while sign-off, flat timing and the
hand-off read the routed lane's views. Both lane abstracts block met1 to
met4 (and the lower layers) over the whole lane: `write_abstract_lef`
blocks the bounding box of the block's shapes, which on the placed lane
left 5.2 um at its south edge and 2.2 um at its north edge open, and the
core laid out on it (core-g37) routed 136 wires over the routed lane's
wires there (LVS) with one met1 and one met2 spacing error; an obstruction
over the whole die now makes the placed and routed abstracts equal. The
lane's route only reports antennas, and its ECO places a diode beside each
pin over the ratio with every other cell locked (the [diode round
record](runs/antenna_rounds.rst)). The lane's sizing stage now sizes the
clkbuf_16 loads of a clock gate's net over 140 ps at ss down to clkbuf_8
where their own nets stay under 140 ps: the tree had hung three clkbuf_16
on `u_defect_gate/u_cell_region2` (0.166 ns at ss, on the lane's own
extraction, not the core's drive as first read), now 0.121 ns; one gate,
`u_edge_gate/u_cell`, stays at 0.150 ns, whose loads' nets would reach
0.164 and 0.189 ns on clkbuf_8. The core's ECO routes the changed nets
globally again before its setup repair, which had stopped on a stale
route (RSZ-0074) in core-g38's second round. It also takes hold buffers
out of paths short of setup while hold through them keeps 0.15 ns at every
corner, and its long-net step starts from the edge of a block's halo and
moves loads to the new buffer by the length of the path round the blocks:
the first layout of the mended RTL (core-g39a) failed sign-off on 15 tree
stage hold buffers on the `cor_ready` paths (setup -0.184 ns) and on one
net taken round a round-buffer SRAM (0.692 ns of slew), as the [core ECO
record](runs/core_eco_g39.rst) shows.

The lane (lane-g8c), laid out again from synthesis in this build with
every sign-off figure unchanged, has setup +0.232 ns and hold +0.077 ns
over every mode and corner, DRC, LVS, antennas and IR drop (0.010%) clean
and 4.589 mW in the workload, signed off again on the new bench
(signoff-lane-g41). The core (core-g41) routed clean, its global route's
repair took the antenna faults from 742 to none, and its ECO rounds ended
with setup +0.19 ns and hold +0.10 ns on the kit's extraction. Sign-off
reads setup +0.306 ns and hold +0.052 ns over every mode and corner, DRC,
LVS, antennas and IR drop (0.056%) clean, and 107.84 mW in the workload.

Figures that rest on the SRAMs' typical-only Liberty are estimates: the read
capture paths (+2.806 ns of setup slack at ss with the 10% SRAM derate on
core-g36, not measured again since), the SRAM input pins and the SRAM part
of the power (63.06 of the core's 107.95 mW in signoff-core-g39, the layout
before this one: 19.86 mW from the SRAMs' Liberty and 43.2 mW from 4 mA
each; not split again for signoff-core-g41's 107.84 mW).

| target | limit | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | 13.333 ns | lane +0.232 ns, +25.068 ns in shift (lane-g8c); core +0.306 ns (core-g41); extracted | signoff-lane-g41, signoff-core-g41 |
| hold at every corner | 0 ns | lane +0.077 ns (lane-g8c); core +0.052 ns (core-g41) | signoff-lane-g41, signoff-core-g41 |
| flat timing across both levels | 0 ns | setup +0.232 ns at ss in func and bist, +7.293 ns in shift; hold +0.212 ns at ss, fails at ff by -0.004 ns (3 endpoints at `u_ingest/half_data[8]_reg`, every mode); kit extraction of each corner | `make flat-timing` on core-g41 with lane-g8c (checks-g41) |
| cycles per round and lane | 75 | 75 | bench workload, on the RTL of this commit |
| latency, window complete to first correction | 74 cycles | 71; 55 at worst with `MAX_STEPS` lowered during a decode | bench latency and registers, on the RTL of this commit |
| memory BIST, all six macros | under 25,000 cycles | 20,508; a stuck cell planted in each macro sets that macro's fail bit alone, on the RTL and on both netlists | bench bist; bist-stuck-rtl, bist-stuck-gates |
| mutants caught | 85% of 30, 70% of 20 in control | core 86.7% (26 of 30), 100%; lane 100%, 100% | signoff-core-g41, signoff-lane-g41, on the RTL of this commit |
| coverage of lines and branches | 90% | core 100%, 99.7%; lane 100%, 100% | signoff-core-g41, signoff-lane-g41, on the RTL of this commit |
| lane cells | 15,000 planned | 13,260 by sign-off's count (buffers and ties aside), 17,097 placed, 14,211 synthesized, at a window of 7 | signoff-lane-g41 |
| lane utilization | 49 to 51% final | 50.2% | `make utilization-check` on lane-g8c (checks-g41) |
| lane die area | 381,000 um2 | 364,978 um2 (733.24 x 497.76 um) | signoff-lane-g41 |
| core die area and aspect ratio | 5,650,000 um2, 1.5 | 5,267,953 um2, 1.127 (2,436.16 x 2,162.40 um) | signoff-core-g41 |
| channels between lanes | 30 um at most | 29.92 um, each with two repeater rows along its middle | `make utilization-check` on core-g41 (checks-g41); core-t60 |
| core's own cells | 14,000 planned | 19,117 cells by sign-off's count (buffers and ties aside); 310,306 um2 of cell area after routing | signoff-core-g41 |
| scan chains | four per level, within 10%, 1,200 at most; a lockup latch wherever a core chain changes region tree | lane 530, 529, 529, 529, shifted on the final netlist; core 615, 611, 619, 616 with 3, 3, 6 and 4 lockup latches and none missing, shifted on the final netlist | `make scan-sim` on lane-g8c and core-g41 (checks-g41) |
| clock insertion | 6.0 ns, split as up to 2.5 ns to a lane's clock pin and up to 3.5 ns inside a lane | 5.400 ns at ss; 1.880 ns to a lane pin and 3.375 ns inside a lane; 2.045 ns at ff | `make clock-tree-check` on core-g41 with lane-g8c (checks-g41) |
| clock skew | 0.8 ns | 0.680 ns at ss, 0.309 ns at ff | `make clock-tree-check` on core-g41 with lane-g8c (checks-g41) |
| port skew | 0.5 ns | core 0.166 ns; lane 0.191 ns | signoff-core-g41, signoff-lane-g41 |
| clock slew | 150 ps | fails: 4 pins over at ss, 0.170 ns at `clk_core_gap_c_trunk_3_a/A`; 0.073 ns at ff | `make clock-tree-check` on core-g41 with lane-g8c (checks-g41) |
| lane port budgets, the core's side | the lane's budget | setup fails: at ss `rnd_valid` -0.675 ns (every `rnd_data` pin meets), `msk_ready` -0.333 ns and the lanes' test pins (-2.306 ns), 30 of 732 pins; at ff 11 test pins (-0.459 ns), `scan_en` -0.686 ns in shift; commit outputs meet (+0.589 ns); hold meets the rule at ss and fails at ff at one pin (-0.007 ns, `u_lane1/msk_valid`) | `make lane-budget-check` on core-g41 with lane-g8c (checks-g41) |
| core timing models against flat timing | 25 ps optimistic, 100 ps pessimistic | fails: setup up to 0.124 ns optimistic at ss (`scan_in[19]`), 0.100 ns on `scan_en`, hold 0.124 ns pessimistic at ss (`scan_in[19]`) | `make model-check` on core-g41 with lane-g8c (checks-g41) |
| signal slew and capacitance | Liberty and 0.5 ns | no pin over at either level | signoff-core-g41, signoff-lane-g41 |
| static IR drop | 1.0% lane, 2.0% core | lane 0.010%, core 0.056% | signoff-lane-g41, signoff-core-g41 |
| DRC, LVS, antennas | clean | clean at both levels by sign-off | signoff-lane-g41, signoff-core-g41 |
| antennas across the lane's edge, lane and core summed | 400 side-area ratio | core-g41 237.68 at `u_lane1/rnd_data[13]` on met3; core-g40's flow failed (544.20 at `u_lane2/rnd_data[35]`, 7 pins) | `make antenna-levels-check` on core-g41 with lane-g8c (checks-g41) and on probe-g40-route |

What is closed:
- specification, interface, review table and reference model, with the
  exact decode cases passing in the model;
- the RTL of every unit at full size, frozen, and the self-checking
  testbench, every run passing in `signoff run --only design,bench` on
  this commit, and the lane's own bench;
- the six RTL mends of this commit (the settings words held through
  `presetn` alone during a write's crossing, the `presetn` release before a
  settings write, `presetn` alone, the lanes' clock gates in test mode,
  `MAX_STEPS` lowered during a decode, a `BIST_CONTROL` write during the
  core reset), each with a bench test that fails on the RTL before it;
- constraints for `func`, `bist` and `shift` at both levels, and the
  `signoff --early` checks of both levels;
- mutants and coverage at both levels, coverage in the landing check;
- synthesis, floorplan, power grid, placement with scan, clock tree, global
  and detailed route, routing ECOs and GDS at both levels, and `signoff` in
  full at both levels in every mode at the outlines that the specification
  fixes (lane-g8c, core-g41), with the die-area goals met; earlier at the
  old outline (lane-g6, core-g36);
- the core's LEF and timing models of the signed-off layout, committed
  under `views/` and matching the rebuilt copies (sign-off's rebuilt
  check);
- a full `make -k signoff` from a clean clone, of commit ca72320 (118
  minutes) and of commit 7b8a5b9 (120 minutes): both levels SIGNOFF PASS
  each time (runs rebuild-ca72320 and rebuild-7b8a5b9);
- the locked limits in `signoff/`, with the die-area goals of both levels
  and the budgets of `syn_ready` and `cor_ready`;
- a lane outline for 50% that routes: the congestion map of the 50%
  outline found five walls of lattice registers, and spread registers take
  the outline from 549 overflows to none (t50a, t50b, lane-g7 through
  global route);
- flat timing across both levels in every mode, with extracted parasitics;
- clock insertion measured in both parts of the split and in all,
  with skew and slew, at ss and ff in every mode (`make
  clock-tree-check`);
- the [lane port budget](doc/lane_budget.rst) and the core's check against
  it (`make lane-budget-check`), the check of the core's timing models
  against flat timing (`make model-check`, the [core model
  record](runs/core_model.rst)), the [earliest and latest output
  arrivals](doc/output_arrivals.rst) for the chip's hold, and the rules
  that commit the core's LEF and Liberty under `views/` (`make views`);
- the [scan and BIST notes](doc/test.rst), with the table of all 20 chains
  generated from the final databases (`make scan-table`), and a stuck cell
  planted in each SRAM in turn, in the bench and in sign-off's gate-level
  runs, with a planted fault that crosses two banks' fail bits caught by
  the bench (`signoff` faults);
- the hand-off views of both levels, with a Liberty model and a SPEF for
  each corner;
- the four-state reset simulation, and the scan shift simulation through
  every chain of both levels on the final netlists;
- the project's own checks, each seen to fail on its bad input in `make
  checks-test` or `make scan-table-test`, among them the antenna check
  across the lane's edge (`make antenna-levels-check`), which also fails on
  the route of the core-g40 flow;
- the placed lane abstract with 0.06 um2 on every input, on which core-g41
  was laid out, and the carry check of the core testbench's `lanes` run,
  which fails on a peeler that keeps a lane's carry through `lane_clear`
  (planted as a fault in the core's sign-off; `--only faults` passed on it,
  signoff-faults-g41, while the full run signoff-core-g41 predates it);
- the reviews of the plan and its changes, rows L1 to L32 of the design
  review.

What is open is listed in the [pending list](signoff/pending): flat hold at
ff on core-g41 (-0.004 ns at three ingest endpoints), the clock slew of one
core trunk (0.170 ns), the core's side of the lane budget (`rnd_valid`,
`msk_ready`, hold at ff on `u_lane1/msk_valid`, and the lanes' test pins,
which run straight to the core's test ports), the core models' optimism on
lane scan inputs and `rst_n` and their pessimism on one scan input, review
row L13 (typical-only SRAM views), L25 (no lockup latch between the lane's
branches, accepted) and L26 and L27 (the split gives the core's own sinks
no share; placed lane views carry one clock latency for early and late).
The bench's own draws take no seed from the sign-off runs (`+seed` is not
given), so every sign-off run draws from seed 1 and only the random start
state follows the Verilator seed. The release flip's enable is the
synchronized `presetn` and the inverse of `apb_ready`'s register, both
cleared by the same reset net, so at an assertion that meets a `pclk` edge
a skew on that net could flip the toggle at the assertion: the core would
then take the reset settings at the assertion, not at the release. This
follows from reading the logic; no simulation with delays was run, and the
register file's earlier form had the same exposure. Why `repair_antennas` makes the router
start over on the routed lane was not traced (the diode round record). The
lane's second ECO round and sizing stage stay until a full build shows
that the first round alone meets every limit. A full `make -k -j2 signoff`
from a clean clone has not run on this commit: the stages ran one make
target at a time in an empty build folder, as the run table says. The
antenna check across the lane's edge covers the lanes' inputs only. The
SRAMs' own metal behind their pins is not known (their LEF copies give
0.06 um2 of gate), the core's abstract does not state the core's own metal
behind its pins (the integration notes), and no GDS-level antenna run with
the metal inside the blocks was made here. The peeler's, control unit's
and BIST's own testbenches are not run by any target.
The decode limitation for a data error whose partner check is misread
stays as the specification lists it. The figures are those of the runs
named in the table, built from the scripts of this commit.

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts at
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3 and the sky130A PDK at
`$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`.

| command | what it does |
|---|---|
| `make ci` | the landing check: model test, `signoff --only lock,design,bench,mutants,coverage`, the lane through placement, `signoff --early` on both levels, the floorplan and scan rules check and its failing cases, the failing cases of the post-layout checks |
| `make lane` | the lane from RTL through its detailed route and routing ECO, and its views from the routed lane for sign-off, flat timing and the hand-off (`LANE_TREE=tool` builds the tool's tree of lane-g3 in place of the slew tree); `make gds-lane` writes its GDS; `make plan-views-lane` writes the placed lane's views, with the insertion budgets, on which the core is laid out |
| `make place-core` | the core through placement, on the placed lane's views |
| `make gds-core` | the core through clock tree, global and detailed route, its routing ECO and GDS |
| `make signoff` | every level from the RTL to GDS, both `signoff` runs, the hand-off views and the project's own checks (hours; `make -k -j2 signoff` runs the two back ends side by side, 8 and 6 threads, and shows every result) |
| `make model` | the model's exact-case test and its summary |
| `make reset-sim scan-sim` | the four-state reset simulation and the scan shift simulation (on the final databases; `SCAN_SOURCE=4_place` takes the placed ones) |
| `make flat-timing clock-tree-check utilization-check lane-budget-check model-check antenna-levels-check` | the project's own post-layout checks, on the final netlists, SPEF and databases and the hand-off views; the last sums the core's and the lane's antenna ratios at each lane input |
| `make output-arrivals ARRIVALS_RUN=...` | the table of each output's earliest and latest arrival from the last model check |
| `make views` | copies the core's abstract and timing models from the hand-off into `views/`, for commit and for sign-off's rebuilt check |
| `make scan-table SCAN_RUNS=...` | the chain table of the scan and BIST notes, traced on the final databases |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, abstract LEF with antenna gate areas, Liberty for each corner, netlists with and without supplies, SPEF for each corner from the kit's extraction rules, and one SDC for each mode |
| `make views-test` | the views' refusals of bad inputs |
| `make checks-test` | each of those checks on its bad input, which must fail (`make scan-table-test` for the chain table, on the final databases) |

The test command is `make ci`; `.ci/run` installs what it needs and calls it.
Build results go to `build/`, which is never committed.
