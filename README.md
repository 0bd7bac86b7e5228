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

The core of run core-g42 after detailed routing and its ECO rounds,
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

Both levels pass `signoff` in every mode at the outlines that the
specification fixes, on the RTL of this commit: the lane lane-g8c,
733.24 x 497.76 um (364,978 um2) at 50.2% utilization (signoff-lane-g41),
and the core core-g42 around it, 2,436.16 x 2,162.40 um (5,267,953 um2,
aspect 1.127), with its die-area goal met (signoff-core-g42). Flat timing
across both levels, the clock tree, antennas across the lane's edge,
utilization, channels, the scan shift of all 20 chains and the four-state
reset pass (checks-g42). The design is not signed off: the core's side of
the lane port budget fails on the lanes' test pins, and the core's timing
models differ from flat timing on the lanes' scan inputs, as the pending
list says.

The lane's figures come from lane-g8c, laid out from synthesis with the
lane flow as it stands. The core's figures come from core-g42, laid out
from placement with the flow of commit b36cb0b on the synthesis and
floorplan of core-g41, whose inputs are unchanged. Every mend went into a
new layout run, so no ECO script or metal change of an earlier layout is
kept apart.

The core is laid out on the placed lane's views, which carry the insertion
budgets in place of the lane's tree, so its back end runs beside the
lane's (`make -k -j2 signoff`). Its ECO rounds, sign-off, flat timing and
the hand-off read the routed lane's views. Both lane abstracts block met1
to met4 over the whole lane, and the placed abstract gives every lane input
0.06 um2 of gate. The placement puts the round load muxes and their select
flops in the load channel, the commit arbitration and each lane's
`msk_ready` gate on the spine, and repeats the round bus with buf_16 every
300 um and the upper lanes' scan inputs every 600 um. The tree stage builds
trunks of inverter pairs, routes the design once on trial, splits any pair
net that the router takes more than 60 um past its 420 um span, and then
balances the branches. The ECO times the input ports' hold against an
estimate of flat timing's mean clock arrival, which counts the lanes'
flops, and the lanes' outputs against the lane budget (the [core-g42
record](runs/core_g42.rst)). The lane's route only reports antennas, and
its ECO places a diode beside each pin over the ratio (the [diode round
record](runs/antenna_rounds.rst)).

The lane has setup +0.232 ns and hold +0.077 ns over every mode and
corner, DRC, LVS, antennas and IR drop (0.010%) clean and 4.589 mW in the
workload. The core has setup +0.041 ns and hold +0.100 ns, DRC, LVS,
antennas and IR drop (0.057%) clean and 107.71 mW in the workload.

Figures that rest on the SRAMs' typical-only Liberty are estimates: the read
capture paths (+2.806 ns of setup slack at ss with the 10% SRAM derate on
core-g36, not measured again since), the SRAM input pins and the SRAM part
of the power (63.06 of the core's 107.95 mW in signoff-core-g39: 19.86 mW
from the SRAMs' Liberty and 43.2 mW from 4 mA each; not split again for
signoff-core-g42's 107.71 mW).

| target | limit | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | 13.333 ns | lane +0.232 ns, +25.068 ns in shift (lane-g8c); core +0.041 ns (core-g42); extracted | signoff-lane-g41, signoff-core-g42 |
| hold at every corner | 0 ns | lane +0.077 ns (lane-g8c); core +0.100 ns (core-g42) | signoff-lane-g41, signoff-core-g42 |
| flat timing across both levels | 0 ns | setup +0.041 ns at ss in func and bist, +7.596 ns in shift; hold +0.470 ns at ss and +0.077 ns at ff in func and bist, +0.266 ns and +0.070 ns in shift; kit extraction of each corner | `make flat-timing` on core-g42 with lane-g8c (checks-g42) |
| cycles per round and lane | 75 | 75 | bench workload, on the RTL of this commit |
| latency, window complete to first correction | 74 cycles | 71; 55 at worst with `MAX_STEPS` lowered during a decode | bench latency and registers, on the RTL of this commit |
| memory BIST, all six macros | under 25,000 cycles | 20,508; a stuck cell planted in each macro sets that macro's fail bit alone, on the RTL and on both netlists | bench bist; bist-stuck-rtl, bist-stuck-gates |
| mutants caught | 85% of 30, 70% of 20 in control | core 86.7% (26 of 30), 100%; lane 100%, 100% | signoff-core-g42, signoff-lane-g41, on the RTL of this commit |
| coverage of lines and branches | 90% | core 100%, 99.7%; lane 100%, 100% | signoff-core-g42, signoff-lane-g41, on the RTL of this commit |
| lane cells | 15,000 planned | 13,260 by sign-off's count (buffers and ties aside), 17,097 placed, 14,211 synthesized, at a window of 7 | signoff-lane-g41 |
| lane utilization | 49 to 51% final | 50.2% | `make utilization-check` on lane-g8c (checks-g42) |
| lane die area | 381,000 um2 | 364,978 um2 (733.24 x 497.76 um) | signoff-lane-g41 |
| core die area and aspect ratio | 5,650,000 um2, 1.5 | 5,267,953 um2, 1.127 (2,436.16 x 2,162.40 um) | signoff-core-g42 |
| channels between lanes | 30 um at most | 29.92 um, each with two repeater rows along its middle | `make utilization-check` on core-g42 (checks-g42); core-t60 |
| core's own cells | 14,000 planned | 19,117 cells by sign-off's count (buffers and ties aside); 313,243 um2 of cell area after routing | signoff-core-g42 |
| scan chains | four per level, within 10%, 1,200 at most; a lockup latch wherever a core chain changes region tree | lane 530, 529, 529, 529, shifted on the final netlist; core 615, 615, 615, 616 with 3, 3, 6 and 4 lockup latches and none missing, shifted on the final netlist | `make scan-sim` on lane-g8c and core-g42 (checks-g42) |
| clock insertion | 6.0 ns, split as up to 2.5 ns to a lane's clock pin and up to 3.5 ns inside a lane | 5.383 ns at ss; 1.898 ns to a lane pin and 3.375 ns inside a lane; 2.047 ns at ff | `make clock-tree-check` on core-g42 with lane-g8c (checks-g42) |
| clock skew | 0.8 ns | 0.667 ns at ss, 0.313 ns at ff | `make clock-tree-check` on core-g42 with lane-g8c (checks-g42) |
| port skew | 0.5 ns | core 0.146 ns; lane 0.191 ns | signoff-core-g42, signoff-lane-g41 |
| clock slew | 150 ps | 0.150 ns at ss at worst (`u_lane3/clkbuf_tree_30/A`), none over; 0.068 ns at ff | `make clock-tree-check` on core-g42 with lane-g8c (checks-g42) |
| lane port budgets, the core's side | the lane's budget | every group but the lanes' test pins meets setup (`rnd_valid` +0.003 ns, `msk_ready` +0.610 ns, commit outputs +0.459 ns at ss); test pins fail: `scan_in` -1.471 ns at ss and -0.131 ns at ff, `scan_en` -4.534 ns at ss and -1.158 ns at ff in shift, `scan_out` -0.749 ns at ss; hold meets the rule at every pin (+0.047 ns at ff) | `make lane-budget-check` on core-g42 with lane-g8c (checks-g42) |
| core timing models against flat timing | 25 ps optimistic, 100 ps pessimistic | fails: setup up to 0.174 ns optimistic at ss (`scan_in[9]`), 0.050 ns on `scan_en`, hold 0.174 ns pessimistic at ss (`scan_in[9]`) | `make model-check` on core-g42 with lane-g8c (checks-g42) |
| signal slew and capacitance | Liberty and 0.5 ns | no pin over at either level | signoff-core-g42, signoff-lane-g41 |
| static IR drop | 1.0% lane, 2.0% core | lane 0.010%, core 0.057% | signoff-lane-g41, signoff-core-g42 |
| DRC, LVS, antennas | clean | clean at both levels by sign-off | signoff-lane-g41, signoff-core-g42 |
| antennas across the lane's edge, lane and core summed | the kit's side-area ratio at each pin | pass at all 212 lane pins; worst 1,248.70 against 2,947.76 at `u_lane2/rnd_data[30]` on met3, the diffusion rule's limit where a diode or driver joins below the layer | `make antenna-levels-check` on core-g42 with lane-g8c (checks-g42) |

What is closed:
- specification, interface, review table and reference model, with the
  exact decode cases passing in the model;
- the RTL of every unit at full size, frozen, and the self-checking
  testbench, every run passing in `signoff run --only design,bench` on
  this commit, and the lane's own bench; each mend of the RTL has a bench
  test that fails on the RTL before it (the verification plan);
- constraints for `func`, `bist` and `shift` at both levels, and the
  `signoff --early` checks of both levels;
- mutants and coverage at both levels, coverage in the landing check;
- synthesis, floorplan, power grid, placement with scan, clock tree, global
  and detailed route, routing ECOs and GDS at both levels, and `signoff` in
  full at both levels in every mode at the outlines that the specification
  fixes (lane-g8c, core-g42), with the die-area goals met;
- the core's LEF and timing models of the signed-off layout, committed
  under `views/` and matching the rebuilt copies (sign-off's rebuilt
  check);
- the locked limits in `signoff/`, with the die-area goals of both levels
  and the budgets of `syn_ready` and `cor_ready`;
- flat timing across both levels in every mode, with extracted parasitics,
  met at ss and ff;
- clock insertion, skew and slew, measured in both parts of the split and
  in all, at ss and ff in every mode (`make clock-tree-check`), met;
- the [lane port budget](doc/lane_budget.rst), met by the core on every
  group but the lanes' test pins, the check of the core's timing models
  against flat timing (`make model-check`, the [core model
  record](runs/core_model.rst)), the [earliest and latest output
  arrivals](doc/output_arrivals.rst) for the chip's hold, and the rules
  that commit the core's LEF and Liberty under `views/` (`make views`);
- the [scan and BIST notes](doc/test.rst), with the table of all 20 chains
  generated from the final databases (`make scan-table`), and a stuck cell
  planted in each SRAM in turn, in the bench and in sign-off's gate-level
  runs, with a planted fault that crosses two banks' fail bits and a
  peeler that keeps a lane's carry through `lane_clear` caught by the bench
  (`signoff` faults);
- the hand-off views of both levels, with a Liberty model and a SPEF for
  each corner;
- the four-state reset simulation, and the scan shift simulation through
  every chain of both levels on the final netlists;
- the project's own checks, each seen to fail on its bad input in `make
  checks-test` or `make scan-table-test`, among them the antenna check
  across the lane's edge (`make antenna-levels-check`);
- the reviews of the plan and its changes, rows L1 to L32 of the design
  review.

What is open is listed in the [pending list](signoff/pending):
- the core's side of the lane budget on the lanes' test pins, which run
  straight to the core's test ports, so the budget's derivation does not
  fit them. The lanes' `scan_en` in `shift` passes a hold delay cell at the
  core's port (1.15 ns at ss), which the core's own scan flops need for
  hold, ahead of the whole tree; it reads -1.158 ns at ff, against
  -0.686 ns on the layout before;
- the core models' optimism and pessimism on the lanes' scan inputs and
  `scan_en`;
- review rows L13 (typical-only SRAM views), L25 (no lockup latch between
  the lane's branches, accepted), L26 (the split gives the core's own sinks
  no share) and L27 (placed lane views carry one clock latency for early
  and late);
- the lane's second ECO round and sizing stage, which stay until a full
  build shows that the first round alone meets every limit.

Further known gaps:
- A full `make -k -j2 signoff` from a clean clone has not run on this
  commit. The core ran from placement in a build folder that held
  lane-g8c and core-g41's synthesis and floorplan (the run table). The last
  full rebuilds were of commits ca72320 and 7b8a5b9 (runs rebuild-ca72320
  and rebuild-7b8a5b9).
- The ECO's estimate of flat timing's mean clock arrival counts the APB
  registers, which take `clk` through the test clock mux in the flow's
  constraints, so it reads about 0.02 ns early and the input ports get
  more hold margin than flat timing needs.
- The bench's own draws take no seed from the sign-off runs (`+seed` is not
  given), so every sign-off run draws from seed 1 and only the random start
  state follows the Verilator seed.
- The release flip's enable is the synchronized `presetn` and the inverse
  of `apb_ready`'s register, both cleared by the same reset net, so at an
  assertion that meets a `pclk` edge a skew on that net could flip the
  toggle at the assertion: the core would then take the reset settings at
  the assertion, not at the release. This follows from reading the logic;
  no simulation with delays was run.
- Why `repair_antennas` makes the router start over on the routed lane was
  not traced (the diode round record).
- The antenna check across the lane's edge covers the lanes' inputs only.
  The SRAMs' own metal behind their pins is not known (their LEF copies
  give 0.06 um2 of gate), the core's abstract does not state the core's own
  metal behind its pins (the integration notes), and no GDS-level antenna
  run with the metal inside the blocks was made here.
- The peeler's, control unit's and BIST's own testbenches are not run by
  any target.
- The decode limitation for a data error whose partner check is misread
  stays as the specification lists it.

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
