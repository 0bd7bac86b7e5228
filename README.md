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

The core of run core-g34 after detailed routing and its ECO, 2,494.12 x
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

Both levels end **SIGNOFF PASS**: the lane in run signoff-lane-g4 (27
checks), the core in run signoff-core-g34 (30 checks, every mode, DRC, LVS,
antennas, slack, electrical, clocks, crossings, IR drop and the lane's level
among them). The design is not finished: of the project's own checks, the
clock slew at ss misses on 72 of the 22,475 tree pins in the flat check
(0.161 ns at worst), all of them inside the lanes, 18 in each, and the
lane's tree takes more than its 2.5 ns share of the insertion, although the
total is 5.441 ns against 6.0 ns. Both levels' trees are now built for
150 ps at ss by our own scripts (the [clock slew
record](runs/clock_slew.rst)), which took the misses from 4,683 pins on
core-g32 to 72. Trials that build the lane's trunk of inverter pairs and
cut overloaded nets in the tree stage and the ECO (runs lane-g5 and
lane-g5b) left 6 and then 4 pins over in a lane and brought its registers
0.3 to 0.4 ns earlier, but neither lane signed off (a buffer of the ECO on
a rerouted net; then a short and two antenna nets left by the ECO's
route), and a core built on it (core-g35b) failed flat setup by 0.274 ns
on the path of review row L24, so the change is kept only as a patch
(`runs/trials/lane_g5.patch`) and the flow stays at lane-g4's. The
RTL is frozen from commit 3fd2786 on: since then an RTL change needs a
reason from a report, a review or a failing test; no RTL changed since.

The figures below come from runs lane-g4 and core-g34, built by the scripts
and RTL of this commit: `make lane gds-lane` (the slew tree is now the
lane's default, `LANE_TREE=tool` builds the tool's tree of lane-g3) and
`make gds-core`, which for core-g34 reran the routing ECO on core-g33's
route after the ECO's hold step changed. Against core-g32 the core flow
builds its region trees, trunks and lane feed without the tool's tree
builder: slew-bound clkbuf_16 levels under a head at the middle of each
region's flops, inverter pairs on every long wire, a budgeted tree of pairs
to a clkbuf_16 in front of each lane pin, each buffer below a region head
balanced as its own branch, and a buf_1 on the short path of hold
leftovers in the ECO. The earlier flow changes (repeater rows in the lane
channels, SRAM data pin buffers, chains stitched after timing-driven
placement with lockup latches between region trees, gap trees, the `clk`
pin under the lane channel, and the three-round routing ECO on the kit's
extraction) are as in core-g32; the [repeater rows
record](runs/core_channels.rst), the [lockup record](runs/scan_lockup.rst)
and the [run table](runs/runs.rst) give their runs. The flow times and
repairs on wire parasitics fitted to the kit's extraction at each corner,
and every SPEF it writes comes from the kit's rules of its corner; the
[wire parasitics record](runs/wire_rc.rst) gives the probes, the fit and
the trials. The ORFS synthesis make runs one job at a time at both levels
(commit 28f20a6): under the landing check's parallel make its two-target
Yosys rule had started two Yosys runs in one folder. The builds of lane-g4
and core-g34 ran that make serially, so their results stand. A full
`make -k signoff` from a clean clone has not been run on this commit; the
last one was of commit 7b8a5b9 (run rebuild-7b8a5b9).

| target | limit | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | 13.333 ns | core WNS +0.131 ns in func and bist, +7.293 ns in shift; lane +0.239 ns; extracted | signoff-core-g34, signoff-lane-g4 |
| hold at every corner | 0 ns | core +0.097 ns in func and bist, +0.101 ns in shift, both at ff; lane +0.072 ns | signoff-core-g34, signoff-lane-g4 |
| flat timing across both levels | 0 ns | setup +0.084 ns at ss in func and bist, +7.337 ns in shift; hold +0.072 ns at ff in every mode; kit extraction of each corner | `make flat-timing` on core-g34 |
| cycles per round and lane | 75 | 75 | bench workload |
| latency, window complete to first correction | 74 cycles | 71 | bench latency |
| memory BIST, all six macros | under 25,000 cycles | 20,508 | bench bist |
| mutants caught | 85% of 30, 70% of 20 in control | core 90%, 100%; lane 100%, 100% | signoff-core-g34, signoff-lane-g4 |
| coverage of lines and branches | 90% | core 100%, 99.7%; lane 100%, 100% | signoff-core-g34, signoff-lane-g4 |
| lane cells | 15,000 planned | 13,376 after routing, 14,207 synthesized, at a window of 7 | lane-g4 |
| lane utilization | 50% at most | 43.7% with taps, tree, repair and diodes (sized for 40% by wire demand, with the tool's tree) | `make utilization-check` on lane-g4 |
| channels between lanes | 30 um at most | 29.92 um, each with two repeater rows along its middle | `make utilization-check` on core-g34 |
| core outline and aspect ratio | 1.5 at most | 2,494.12 x 2,415.36 um, 1.03 | core-g34 |
| core's own cells | 14,000 planned | 19,201 cells by sign-off's count (buffers and ties aside); 306,923 um2 of cell area after routing | signoff-core-g34 |
| scan chains | four per level, within 10%, 1,200 at most; a lockup latch wherever a core chain changes region tree | lane 530, 529, 529, 529, shifted on the final netlist; core 613, 613, 613, 614 with 3, 4, 3 and 6 lockup latches and none missing, shifted on the final netlist | `make scan-sim` on lane-g4 and core-g34 |
| clock insertion | 6.0 ns (2.5 ns inside a lane) | 5.441 ns at ss from clk to the latest sink; 3.14 to 3.55 ns inside the lane | `make clock-tree-check` on core-g34; lane-g4's final extraction |
| clock skew | 0.8 ns | 0.514 ns at ss, 0.262 ns at ff | `make clock-tree-check` on core-g34 |
| port skew | 0.5 ns | core 0.231 ns at ss; lane 0.271 ns | signoff-core-g34, signoff-lane-g4 |
| clock slew | 150 ps | clock pins at tt: lane 100.8 ps, core 84.0 ps; at ss 72 of 22,475 tree pins over 150 ps (the lanes' 18 each, worst 0.161 ns), none at ff | signoff-lane-g4, signoff-core-g34, `make clock-tree-check` on core-g34 |
| signal slew and capacitance | Liberty and 0.5 ns | no pin over at either level | signoff-core-g34, signoff-lane-g4 |
| static IR drop | 1.0% lane, 2.0% core | lane 0.007%, core 0.056% | signoff-lane-g4, signoff-core-g34 |
| DRC, LVS, antennas | clean | clean at both levels | signoff-core-g34, signoff-lane-g4 |

What is closed:
- specification, interface, review table and reference model, with the
  exact decode cases passing in the model;
- the RTL of every unit at full size, frozen, and the self-checking
  testbench with twelve runs, all passing in `signoff run --only
  lock,design,bench`, and the lane's own bench with six more runs;
- constraints for `func`, `bist` and `shift` at both levels, and the
  `signoff --early` checks of both levels;
- mutants and coverage at both levels, coverage in the landing check;
- synthesis, floorplan, power grid, placement with scan, clock tree, global
  and detailed route, a routing ECO and GDS at both levels;
- `signoff` in full at both levels in every mode, both SIGNOFF PASS;
- a full `make -k signoff` from a clean clone, of commit ca72320 (the flow
  of core-g28, 118 minutes) and of commit 7b8a5b9 (the flow of core-g32,
  120 minutes):
  both levels SIGNOFF PASS each time with every recorded figure found
  again, and core-g32's final netlists and DEF came out identical (runs
  rebuild-ca72320 and rebuild-7b8a5b9);
- flat timing across both levels in every mode, with extracted parasitics;
- clock skew within 0.8 ns at every corner, and clock insertion within
  6.0 ns;
- clock trees at both levels built for 150 ps of slew at ss, with every
  tree pin of the core's own trees and every pin at ff within the limit;
- the hand-off views of both levels, with a Liberty model and a SPEF for
  each corner;
- the four-state reset simulation, and the scan shift simulation through
  every chain of both levels on the final netlists, with a lockup latch
  wherever a core chain changes region tree;
- the project's own checks (flat timing across both levels, clock
  insertion, skew and slew, lane utilization and channels), each seen to
  fail on its bad input in `make checks-test`, run on the final layouts;
- the independent review of the changed plan (lane outline, spine, write
  channels, core outline, region clock trees), whose findings and fixes
  stand in the design review as rows L1 to L17, and the review of the
  later clock and scan changes (gap trees, `clk` pin, stitch order), rows
  L18 to L21, and the review of the slew trees, rows L22 to L25 (their
  findings are open).

What is open is listed in the [pending list](signoff/pending) and in the
known limitations of the specification: the clock slew at ss on 18 tree
pins of each lane (four nets of three or four loads at 81 to 88 fF), the
lane's tree against its 2.5 ns share of the insertion, the findings of the
review of the slew trees (rows L22 to L25: the lane's load budget, the
insertion split, the core's side of the lane's input budget, and no lockup
latch between the lane's branches), the review findings L1 (the
lane sized for 40%, with the requirements' 50% read as an upper limit) and
L13 (typical-only SRAM views on the half-cycle read paths), and the decode
limitation for a data error whose partner check is misread. The slew trees
cost power: sign-off reads 4.61 mW for a lane in its workload (1.96 mW with
the tool's tree) and 108.41 mW for the core (93.06 mW). The core's tree
procedures repeat parts of the lane's and are not merged yet. The ECO's
detailed-route restart after DRT-1231 has not yet met that error, so it
has not run. The ECO's detailed route lengthens nets whose pins it does
not change (a lane clock leaf went from 185 to 366 um on lane-g4), so the
route's extraction does not bound the final one. The technology file for
KLayout names the LEF by a path relative to the build folder, so a build
folder copied to another depth writes placeholder cells (lane-g5b); the
GDS step now stops on that.

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts at
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3 and the sky130A PDK at
`$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`.

| command | what it does |
|---|---|
| `make ci` | the landing check: model test, `signoff --only lock,design,bench,mutants,coverage`, the lane through placement, `signoff --early` on both levels, the floorplan and scan rules check and its failing cases, the failing cases of the post-layout checks |
| `make lane` | the lane from RTL through its detailed route and routing ECO, and its views for the core from the routed lane (`LANE_VIEW_SOURCE=4_place` writes them from the placed lane, as CI does; `LANE_TREE=tool` builds the tool's tree of lane-g3 in place of the slew tree); `make gds-lane` writes its GDS |
| `make place-core` | the core through placement, using the lane's views |
| `make gds-core` | the core through clock tree, global and detailed route, its routing ECO and GDS |
| `make signoff` | every level from the RTL to GDS, both `signoff` runs, the hand-off views and the project's own checks (hours; `make -k signoff` shows every result) |
| `make model` | the model's exact-case test and its summary |
| `make reset-sim scan-sim` | the four-state reset simulation and the scan shift simulation (on the final databases; `SCAN_SOURCE=4_place` takes the placed ones) |
| `make flat-timing clock-tree-check utilization-check` | the project's own post-layout checks, on the final netlists, SPEF and databases |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, abstract LEF with antenna gate areas, Liberty for each corner, netlists with and without supplies, SPEF for each corner from the kit's extraction rules, and one SDC for each mode |
| `make views-test` | the views' refusals of bad inputs |
| `make checks-test` | each of those checks on its bad input, which must fail |

The test command is `make ci`; `.ci/run` installs what it needs and calls it.
Build results go to `build/`, which is never committed.
