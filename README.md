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

Both levels end **SIGNOFF PASS**: the lane in run signoff-lane-g6 (27
checks), the core in run signoff-core-g36 (30 checks, every mode, DRC, LVS,
antennas, slack, electrical, clocks, crossings, IR drop and the lane's level
among them), and every check of the project's own passes on them. The clock
slew at ss now meets 150 ps on every one of the 21,971 tree pins in the
flat check (0.144 ns at worst, core-g34 had 72 pins over), and the flat
setup path of review row L24 is fixed. The design is not finished: the
lane's tree still takes more than its 2.5 ns share of the insertion
(2.83 to 3.17 ns), although the total is 5.052 ns against 6.0 ns, and the
items of the [pending list](signoff/pending) stay open. The RTL is frozen
from commit 3fd2786 on: since then an RTL change needs a reason from a
report, a review or a failing test; no RTL changed since.

The figures below come from runs lane-g6 and core-g36, built by the scripts
and RTL of this commit: `make lane gds-lane` (the slew tree is the lane's
default, `LANE_TREE=tool` builds the tool's tree of lane-g3) and `make
gds-core`. Against lane-g4 the lane's ungated trunk is built of inverter
pairs, the tree stage and the ECO cut an overloaded clock net along the
axis that leaves the least load, the ECO sizes smaller clock buffers up
and puts an inverter pair in place of a leaf's clkbuf_16 where no cut
serves, a second ECO round runs on the first round's extraction, and a
last stage sizes up in place any buffer that the rounds' routes left over
its limits (the [clock slew record](runs/clock_slew.rst)). Against core-g34
the core's placement puts each lane's idle register on the gate that
drives the lane's `rnd_valid` and replaces the slew repair's buffer chain
on that net by a buf_16 every 300 um (the [lane load path
record](runs/lane_load_path.rst)). The earlier flow changes (the core's
region trees, trunks and lane feed, repeater rows in the lane channels,
SRAM data pin buffers, chains stitched after timing-driven placement with
lockup latches between region trees, and the three-round routing ECO on
the kit's extraction) are as in core-g34; the [repeater rows
record](runs/core_channels.rst), the [lockup record](runs/scan_lockup.rst)
and the [run table](runs/runs.rst) give their runs. The flow times and
repairs on wire parasitics fitted to the kit's extraction at each corner,
and every SPEF it writes comes from the kit's rules of its corner; the
[wire parasitics record](runs/wire_rc.rst) gives the probes, the fit and
the trials. The ORFS synthesis make runs one job at a time at both levels
(commit 28f20a6). lane-g6 reused lane-g5's tree stage, global route and
route, whose stage keys this commit leaves unchanged. A full `make -k
signoff` from a clean clone has not been run on this commit; the last one
was of commit 7b8a5b9 (run rebuild-7b8a5b9).

| target | limit | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | 13.333 ns | core WNS +0.235 ns in func and bist, +7.108 ns in shift; lane +0.494 ns; extracted | signoff-core-g36, signoff-lane-g6 |
| hold at every corner | 0 ns | core +0.078 ns in func and bist, +0.069 ns in shift, both at ff; lane +0.100 ns | signoff-core-g36, signoff-lane-g6 |
| flat timing across both levels | 0 ns | setup +0.270 ns at ss in func and bist, +7.147 ns in shift; hold +0.050 ns at ff in func and bist, +0.048 ns in shift; kit extraction of each corner | `make flat-timing` on core-g36 |
| cycles per round and lane | 75 | 75 | bench workload |
| latency, window complete to first correction | 74 cycles | 71 | bench latency |
| memory BIST, all six macros | under 25,000 cycles | 20,508 | bench bist |
| mutants caught | 85% of 30, 70% of 20 in control | core 90%, 100%; lane 100%, 100% | signoff-core-g36, signoff-lane-g6 |
| coverage of lines and branches | 90% | core 100%, 99.7%; lane 100%, 100% | signoff-core-g36, signoff-lane-g6 |
| lane cells | 15,000 planned | 13,377 after routing, 14,207 synthesized, at a window of 7 | lane-g6 |
| lane utilization | 50% at most | 43.9% with taps, tree, repair and diodes (sized for 40% by wire demand, with the tool's tree) | `make utilization-check` on lane-g6 |
| channels between lanes | 30 um at most | 29.92 um, each with two repeater rows along its middle | `make utilization-check` on core-g36 |
| core outline and aspect ratio | 1.5 at most | 2,494.12 x 2,415.36 um, 1.03 | core-g36 |
| core's own cells | 14,000 planned | 19,201 cells by sign-off's count (buffers and ties aside); 307,929 um2 of cell area after routing | signoff-core-g36 |
| scan chains | four per level, within 10%, 1,200 at most; a lockup latch wherever a core chain changes region tree | lane 530, 529, 529, 529, shifted on the final netlist; core 613, 613, 613, 614 with 3, 5, 8 and 4 lockup latches and none missing, shifted on the final netlist | `make scan-sim` on lane-g6 and core-g36 |
| clock insertion | 6.0 ns (2.5 ns inside a lane) | 5.052 ns at ss from clk to the latest sink; 2.83 to 3.17 ns inside the lane | `make clock-tree-check` on core-g36; lane-g6's final extraction |
| clock skew | 0.8 ns | 0.442 ns at ss, 0.230 ns at ff | `make clock-tree-check` on core-g36 |
| port skew | 0.5 ns | core 0.105 ns at ss; lane 0.170 ns | signoff-core-g36, signoff-lane-g6 |
| clock slew | 150 ps | at ss 0.144 ns at worst over the 21,971 tree pins of clk and pclk in every mode, 0.063 ns at ff; clock pins at tt: lane 84.6 ps, core 81.7 ps | `make clock-tree-check` on core-g36, signoff-lane-g6, signoff-core-g36 |
| signal slew and capacitance | Liberty and 0.5 ns | no pin over at either level | signoff-core-g36, signoff-lane-g6 |
| static IR drop | 1.0% lane, 2.0% core | lane 0.006%, core 0.056% | signoff-lane-g6, signoff-core-g36 |
| DRC, LVS, antennas | clean | clean at both levels | signoff-core-g36, signoff-lane-g6 |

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
  and detailed route, routing ECOs and GDS at both levels;
- `signoff` in full at both levels in every mode;
- a full `make -k signoff` from a clean clone, of commit ca72320 (the flow
  of core-g28, 118 minutes) and of commit 7b8a5b9 (the flow of core-g32,
  120 minutes): both levels SIGNOFF PASS each time with every recorded
  figure found again, and core-g32's final netlists and DEF came out
  identical (runs rebuild-ca72320 and rebuild-7b8a5b9);
- flat timing across both levels in every mode, with extracted parasitics;
- clock skew within 0.8 ns at every corner, and clock insertion within
  6.0 ns;
- clock trees at both levels built for 150 ps of slew at ss, with every
  tree pin of both levels within the limit in every mode at ss and ff;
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
  L18 to L21, and the review of the slew trees, rows L22 to L25, of which
  L22 (the lane's load budget) and L24 (the core's side of the lane's
  input budget) are fixed.

What is open is listed in the [pending list](signoff/pending) and in the
known limitations of the specification: the lane's tree against its 2.5 ns
share of the insertion (review row L23), no lockup latch between the
lane's branches (L25, accepted), the review findings L1 (the lane sized
for 40%, with the requirements' 50% read as an upper limit) and L13
(typical-only SRAM views on the half-cycle read paths), and the decode
limitation for a data error whose partner check is misread. The slew
trees cost power: sign-off reads 4.49 mW for a lane in its workload
(1.96 mW with the tool's tree) and 107.54 mW for the core (93.06 mW on
core-g32). The core's tree procedures repeat parts of the lane's and are
not merged yet. The ECO's detailed-route restart after DRT-1231 has not yet
met that error, so it has not run. The ECO's detailed route gives new wire
to nets that it does not touch and long detours to new ones, so the lane
needs a second ECO round and a sizing stage (97 minutes together), and the
cause is not known. `remove_buffers` given a list of cells removed every
buffer of the core in two placement runs (the lane load path record), so
the flow does not use it there. The core check of each lane input against
the lane's budget, proposed with L24, is not written. The technology file
for KLayout names the LEF by a path relative to the build folder, so a
build folder copied to another depth writes placeholder cells; the GDS
step stops on that.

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
