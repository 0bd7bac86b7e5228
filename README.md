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

The core of run core-g36 after detailed routing and its ECO, 2,494.12 x
2,415.36 um (met2 blue, met3 green). The round buffer is on the west, the
four lanes are the empty column in the middle, with the nets that cross
the stack in the channels between them, and the mask store is on the east,
with the commit spine between the lanes and the mask store.

The design is defined in the [specification](doc/spec.rst), its ports and
registers in the [interface document](doc/interface.rst), and its review in
the [design review](doc/design_review.rst). The [verification
plan](doc/verification.rst), the [scan and BIST notes](doc/test.rst) and the
[integration notes](doc/integration.rst) complete the set.

## Status

The lane is signed off at the outline that the specification now fixes:
lane-g8, 733.24 x 497.76 um (364,978 um2) at 50.2% utilization, SIGNOFF
PASS in every mode on the RTL of this commit (signoff-lane-g8b). The core
is not: core-g37 is laid out around it (5,267,953 um2) and meets flat timing
at ss and ff in every mode, but its sign-off fails LVS at the lanes' edges,
because it was laid out on an abstract of the placed lane that left met1 to
met4 open over the lane. The last SIGNOFF PASS of the core is core-g36 on
commit caf4e51, at the old outline and on the RTL before the mends below.
The table names the run behind each figure.

This commit mends four faults of the RTL, each with a bench test that fails
on the RTL before it and passes now: `presetn` alone no longer reads as a
settings write in the core (the settings toggle keeps its level and is
cleared only with both resets asserted), the lanes' clock gates take their
test enable from `scan_en` (so the lanes decode in test mode with `scan_en`
low, and scan capture observes the gates' enables; the lane's `test_mode`
port is gone), a `MAX_STEPS` lowered during a decode stops it at its next
growth step, and a `BIST_CONTROL` write made while the core is in reset is
held and run once the core is out of it, while a request already raised or
waiting behind one is still dropped by either reset. The RTL is frozen
from commit 3fd2786 on, so each of these changes names its failing test.
Flat timing and the lane budget check now judge setup and hold at ss and at
ff; neither has run on a layout of this commit.

The flow changed in three ways. The core is laid out on the placed lane's
views, which carry the insertion budgets in place of the lane's tree, so
its back end runs beside the lane's (`make -k -j2 signoff`), while
sign-off, flat timing and the hand-off read the routed lane's views. The
lane's route only reports antennas, and its ECO places a diode beside each
pin over the ratio with every other cell locked and opens only those nets;
`repair_antennas` on the routed lane made the router start again above
20,000 violations, and this round at 1,951 for the same 67 nets (the
[diode round record](runs/antenna_rounds.rst)). The core's round keeps
`repair_antennas` with the cells locked and congestion allowed; its routes
were clean after each round (core-g37).

The lane (lane-g8) went through its route (clean in 67 minutes on 8
threads), both ECO rounds and the sizing stage with no routing violation.
One net stayed over the antenna ratio after the ECO's diodes (586.92
against 400 on met1), because the router joined each diode to another piece
of the net, and the sizing stage now takes such a gate to the largest size
of its cell (an or4_1 became an or4_4). Its sign-off: setup +0.232 ns and
hold +0.077 ns over every mode and corner, DRC, LVS, antennas and IR drop
(0.010%) clean, bench, coverage and mutants passing, 4.590 mW in the
workload, and `runs/signoff.csv` renewed from it.

The core (core-g37, 2,436.16 x 2,162.40 um, aspect 1.127, 29.92 um
channels) is routed with its three ECO rounds, clean and with no net over
the antenna ratio. With lane-g8 it meets flat timing at ss and at ff in
every mode (setup +0.161 ns at ss, hold +0.251 ns at ss and +0.003 ns at ff
in func and bist, +0.216 and +0.002 ns in shift) and the insertion split
(1.880 ns to a lane pin, 3.375 ns inside, 5.420 ns in all, skew 0.704 ns at
ss). Its `signoff` run passed every other check but three: the lanes' LEF in
the core's layout differs from the routed lane's in its obstructions, 136
core wires touch the lanes' inner met1 (LVS), and DRC finds one met1 and
one met2 spacing violation at a lane's edge. The placed
lane's abstract blocks only what the placed lane holds, so the core router
used met1 to met4 over the lanes; it must block those layers over the whole
lane, as the routed abstract does, and the core be laid out again. 16 tree
pins inside the lanes read over 150 ps at ss in the flat clock check
(0.166 ns at worst), with the core driving the lane pins.

Figures that rest on the SRAMs' typical-only Liberty are estimates: the read
capture paths (+2.806 ns of setup slack at ss with the 10% SRAM derate on
core-g36), the SRAM input pins and the SRAM part of the power.

| target | limit | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | 13.333 ns | lane +0.232 ns (lane-g8); core +0.235 ns in func and bist, +7.108 ns in shift (core-g36); extracted | signoff-lane-g8b, signoff-core-g36 |
| hold at every corner | 0 ns | lane +0.077 ns (lane-g8); core +0.078 ns in func and bist, +0.069 ns in shift, both at ff (core-g36) | signoff-lane-g8b, signoff-core-g36 |
| flat timing across both levels | 0 ns | setup +0.161 ns at ss in func and bist, +7.587 ns in shift; hold +0.251 ns at ss and +0.003 ns at ff in func and bist, +0.216 and +0.002 ns in shift; kit extraction of each corner | `make flat-timing` on core-g37 with lane-g8 |
| cycles per round and lane | 75 | 75 | bench workload, on the RTL of this commit |
| latency, window complete to first correction | 74 cycles | 71; 55 at worst with `MAX_STEPS` lowered during a decode | bench latency and registers, on the RTL of this commit |
| memory BIST, all six macros | under 25,000 cycles | 20,508; a stuck cell planted in each macro sets that macro's fail bit alone, on the RTL and on both netlists | bench bist; bist-stuck-rtl, bist-stuck-gates |
| mutants caught | 85% of 30, 70% of 20 in control | core 86.7% (26 of 30), 100%; lane 100%, 100% | `signoff --only coverage,mutants` on the RTL of this commit (core), on the mended lane RTL (lane) |
| coverage of lines and branches | 90% | core 100%, 99.7%; lane 100%, 100% | `signoff --only coverage,mutants` on the RTL of this commit (core), on the mended lane RTL (lane) |
| lane cells | 15,000 planned | 13,377 after routing, 14,207 synthesized, at a window of 7 | lane-g6 |
| lane utilization | 49 to 51% final | 50.2% | `make utilization-check` on lane-g8 |
| lane die area | 381,000 um2 | 364,978 um2 (733.24 x 497.76 um) | signoff-lane-g8b |
| core die area and aspect ratio | 5,650,000 um2, 1.5 | 5,267,953 um2, 1.127 (2,436.16 x 2,162.40 um), not signed off; core-g36 6,024,200 um2 | core-g37, signoff-core-g36 |
| channels between lanes | 30 um at most | 29.92 um, each with two repeater rows along its middle | `make utilization-check` on core-g36; core-t60 |
| core's own cells | 14,000 planned | 19,201 cells by sign-off's count (buffers and ties aside); 307,929 um2 of cell area after routing | signoff-core-g36 |
| scan chains | four per level, within 10%, 1,200 at most; a lockup latch wherever a core chain changes region tree | lane 530, 529, 529, 529, shifted on the final netlist; core 613, 613, 613, 614 with 3, 5, 8 and 4 lockup latches and none missing, shifted on the final netlist | `make scan-sim` on lane-g6 and core-g36 |
| clock insertion | 6.0 ns, split as up to 2.5 ns to a lane's clock pin and up to 3.5 ns inside a lane | 5.420 ns at ss; 1.880 ns to a lane pin and 3.375 ns inside a lane; 2.096 ns at ff | `make clock-tree-check` on core-g37 with lane-g8 |
| clock skew | 0.8 ns | 0.704 ns at ss, 0.363 ns at ff | `make clock-tree-check` on core-g37 with lane-g8 |
| port skew | 0.5 ns | core 0.105 ns at ss; lane 0.170 ns | signoff-core-g36, signoff-lane-g6 |
| clock slew | 150 ps | 16 tree pins inside the lanes over it at ss, 0.166 ns at worst, in every mode; 0.070 ns at ff; lane-g6 with core-g36 0.144 ns at worst | `make clock-tree-check` on core-g37 with lane-g8, and on core-g36 |
| lane port budgets, the core's side | the lane's budget | setup fails: at ss `rnd_data` up to -3.822 ns and the lanes' test pins (189 of 732 pins), `scan_en` -4.300 ns in shift; at ff 8 test pins (-0.301 ns); hold meets the rule at ss and ff | `make lane-budget-check` on core-g37 with lane-g8 |
| core timing models against flat timing | 25 ps optimistic, 100 ps pessimistic | lane scan inputs up to 0.103 ns optimistic at ss, `rst_n` and `scan_en` 0.040 ns at tt | `make model-check` on core-g37 |
| signal slew and capacitance | Liberty and 0.5 ns | no pin over at either level | signoff-core-g36, signoff-lane-g6 |
| static IR drop | 1.0% lane, 2.0% core | lane 0.010% (lane-g8), core 0.056% (core-g36) | signoff-lane-g8b, signoff-core-g36 |
| DRC, LVS, antennas | clean | lane-g8 clean; core-g37: 136 core wires touch the lanes' inner met1 (LVS), laid out on the placed lane's abstract; core-g36 clean | signoff-lane-g8b, core-g37's sign-off run, signoff-core-g36 |

What is closed:
- specification, interface, review table and reference model, with the
  exact decode cases passing in the model;
- the RTL of every unit at full size, frozen, and the self-checking
  testbench, every run passing in `signoff run --only design,bench` on
  this commit, and the lane's own bench;
- the four RTL mends of this commit (`presetn` alone, the lanes' clock
  gates in test mode, `MAX_STEPS` lowered during a decode, a `BIST_CONTROL`
  write during the core reset), each with a bench test that fails on the
  RTL before it;
- constraints for `func`, `bist` and `shift` at both levels, and the
  `signoff --early` checks of both levels;
- mutants and coverage at both levels, coverage in the landing check;
- synthesis, floorplan, power grid, placement with scan, clock tree, global
  and detailed route, routing ECOs and GDS at both levels, and `signoff` in
  full at both levels in every mode, at the old outline (lane-g6,
  core-g36), and of the lane at the new outline (lane-g8);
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
  checks-test` or `make scan-table-test`;
- the reviews of the plan and its changes, rows L1 to L32 of the design
  review.

What is open is listed in the [pending list](signoff/pending): the core's
sign-off at the new outline (its die-area goal, and the lanes' abstract
that the core is laid out on, which must block met1 to met4 over the lane),
the clock slew of 16 lane tree pins in the flat clock check, the core's
side of the lane budget (`rnd_data` through `u_commit/read3_valid_reg` and
the lanes' test pins), the committed views, the model's optimism on lane
scan inputs, review rows L1 and L13 (typical-only SRAM views), L25 (no
lockup latch between the lane's branches, accepted) and L26 to L29 (the
split gives the core's own sinks no share; placed lane views carry one
clock latency, which now sets the core's whole layout; the lane's
utilization margin; the lane's tree near 3.5 ns inside). Why
`repair_antennas` makes the router start over on the routed lane was not
traced (the diode round record). The lane's second ECO round and sizing
stage stay until a full build shows that the first round alone meets every
limit. A full `make -k -j2 signoff` from a clean clone has not run on this
commit; its stages ran one by one in this build, as the run table says.
The decode limitation for a data error whose partner check is misread
stays as the specification lists it. The core's power on core-g36 was
107.54 mW (an estimate, since the SRAMs' part rests on their typical
view).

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
| `make flat-timing clock-tree-check utilization-check lane-budget-check model-check` | the project's own post-layout checks, on the final netlists, SPEF and databases and the hand-off views |
| `make output-arrivals ARRIVALS_RUN=...` | the table of each output's earliest and latest arrival from the last model check |
| `make views` | copies the core's abstract and timing models from the hand-off into `views/`, for commit and for sign-off's rebuilt check |
| `make scan-table SCAN_RUNS=...` | the chain table of the scan and BIST notes, traced on the final databases |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, abstract LEF with antenna gate areas, Liberty for each corner, netlists with and without supplies, SPEF for each corner from the kit's extraction rules, and one SDC for each mode |
| `make views-test` | the views' refusals of bad inputs |
| `make checks-test` | each of those checks on its bad input, which must fail (`make scan-table-test` for the chain table, on the final databases) |

The test command is `make ci`; `.ci/run` installs what it needs and calls it.
Build results go to `build/`, which is never committed.
