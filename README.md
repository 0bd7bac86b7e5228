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

The core of run core-g2 after detailed routing, 2,494.12 x 2,415.36 um (met2
blue, met3 green). The round buffer is on the west, the four lanes are the
empty column in the middle, and the mask store is on the east, with the
commit spine between the lanes and the mask store.

The design is defined in the [specification](doc/spec.rst), its ports and
registers in the [interface document](doc/interface.rst), and its review in
the [design review](doc/design_review.rst). The [verification
plan](doc/verification.rst), the [scan and BIST notes](doc/test.rst) and the
[integration notes](doc/integration.rst) complete the set.

## Status

The design is **not signed off**, and the RTL is not frozen.

Both levels are routed to GDS and have been run through `signoff` in full,
in all three modes. The lane is the routed and repaired lane-eco-l40
(scripts of f51c695); its run signoff-lane-eco-d passes 25 checks and misses
one setup path, slew at 11 pins and clock-pin slew at tt. The core is run
core-g2, built by `make gds-core` on the scripts of dcdbf6f (the core's SDC
has since changed only for view sessions). Its run
signoff-core-g2, recorded in `runs/signoff.csv`, ends SIGNOFF OPEN with 26
checks passing, among them every check that needs a final layout (DRC, LVS, routing, antennas, equivalence, gate-level
simulation, crossings, power, IR drop, parasitics and the rest) except four:
setup of the BIST comparison (-0.410 ns), slew and capacitance on the kit's
extraction, port skew at ss, and the lane's level. The [core route
record](runs/core_route.rst) and the [lane route record](runs/lane_route.rst)
give the runs, causes and fixes; other figures come from the runs named in
the [run table](runs/runs.rst).

| target | limit | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | 13.333 ns | core WNS -0.410 ns in func and bist (30 endpoints, BIST comparison), +8.004 ns in shift; lane WNS -0.312 ns at one endpoint; all extracted | signoff-core-g2, signoff-lane-eco-d |
| hold at ff_n40C_1v95 | 0 ns | core +0.014 ns in every mode; lane +0.051 ns | signoff-core-g2, signoff-lane-eco-d |
| flat timing across both levels | 0 ns | setup -0.321 ns at ss (func, bist), hold -0.052 ns at ff (`cor_data[31]`); platform extraction | `make flat-timing` on core-g2 |
| cycles per round and lane | 75 | 75 | bench workload |
| latency, window complete to first correction | 74 cycles | 71 | bench latency |
| memory BIST, all six macros | under 25,000 cycles | 20,508 | bench bist |
| mutants caught | 85% of 30, 70% of 20 in control | core 90%, 100%; lane 100%, 100% | signoff-core-g2, signoff-lane-eco-d |
| coverage of lines and branches | 90% | 100%, 99.7% at the core; 100%, 100% at the lane | signoff-core-g2, signoff-lane-eco-d |
| lane cells | 15,000 planned | 13,296 after routing, 14,207 synthesized, at a window of 7 | lane-route-l40 |
| lane utilization | 50% at most | 38.7% with taps, tree, repair and diodes (sized for 40% by wire demand) | `make utilization-check` on lane-eco-l40 |
| channels between lanes | 30 um at most | 29.92 um, with no placement rows | `make utilization-check` on core-g2 |
| core outline and aspect ratio | 1.5 at most | 2,494.12 x 2,415.36 um, 1.03 | core-g2 |
| core's own cells | 14,000 planned | 18,980 logic cells synthesized; 34,378 placed cells and 289,498 um2 of cell area after routing | signoff-core-g2 |
| scan chains | four per level, within 10%, 1,200 at most | lane 530, 529, 529, 529; core 609, 610, 609, 610 | lane-route-l40, core-g2 |
| clock insertion | 6.0 ns (2.5 ns inside a lane) | at most 5.436 ns at ss from clk to every sink; 2.41 to 2.76 ns inside the lane | `make clock-tree-check` on core-g2 |
| clock skew | 0.8 ns | 1.053 ns at ss, 0.443 ns at ff | `make clock-tree-check` on core-g2 |
| port skew | 0.5 ns | core 0.590 ns at ss; lane passes | signoff-core-g2 |
| clock slew | 150 ps | lane 177.87 ps at tt (159 of 2,117 pins); core 127 ps at tt; 4,975 tree pins over at ss | signoff-lane-eco-d, signoff-core-g2, `make clock-tree-check` |
| signal slew and capacitance | Liberty and 0.5 ns | core 1,905 slew pins and 1 capacitance pin over at ss; lane 11 and 1 | signoff-core-g2, signoff-lane-eco-d |
| static IR drop | 1.0% lane, 2.0% core | lane 0.011%, core 0.056% | signoff-lane-eco-d, signoff-core-g2 |
| DRC, LVS, antennas | clean | clean at both levels | signoff-core-g2, signoff-lane-eco-d |

What is closed:
- specification, interface, review table and reference model, with the
  exact decode cases passing in the model;
- the RTL of every unit at full size, and the self-checking testbench with
  twelve runs, all passing in `signoff run --only lock,design,bench`, and
  the lane's own bench with six more runs;
- constraints for `func`, `bist` and `shift` at both levels, and the
  `signoff --early` checks of both levels;
- mutants and coverage at both levels;
- synthesis, floorplan, power grid, placement with scan, clock tree, global
  and detailed route and GDS at both levels, with a routing ECO stage at
  each;
- `signoff` in full at both levels in every mode, with DRC, LVS, antennas,
  equivalence, gate-level simulation, crossings, power and IR drop passing;
- the four-state reset simulation and the scan shift simulation through the
  lane's and the core's own chains;
- the project's own checks (flat timing across both levels, clock
  insertion, skew and slew, lane utilization and channels), each seen to
  fail on its bad input in `make checks-test`, run on the final layouts.

What is open is listed in the [pending list](signoff/pending) and in the
known limitations of the specification. The main items are the BIST
comparison's setup path, slew on the kit's extraction at the core, port skew
and clock skew at the core, clock slew at ss at both levels, the lane's
setup path, slew and clock-pin slew, the lane's tree against its 2.5 ns
share, the flat timing's setup and hold misses, the scan simulation on the
final netlists, the core's Liberty and SDC hand-off views, the review of the
floorplan changes, the RTL freeze, and the decode limitation for a data
error whose partner check is misread.

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts at
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3 and the sky130A PDK at
`$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`.

| command | what it does |
|---|---|
| `make ci` | the landing check: model test, `signoff --only lock,design,bench,mutants,coverage`, the lane through placement, `signoff --early` on both levels, the floorplan and scan rules check and its failing cases, the failing cases of the post-layout checks |
| `make lane` | the lane from RTL through its detailed route and routing ECO, and its views for the core from the routed lane (`LANE_VIEW_SOURCE=4_place` writes them from the placed lane, as CI does) |
| `make place-core` | the core through placement, using the lane's views |
| `make gds-core` | the core through clock tree, global and detailed route, its routing ECO and GDS |
| `make signoff` | every level from the RTL to GDS, both `signoff` runs, the hand-off views and the project's own checks (hours; `make -k signoff` shows every result) |
| `make model` | the model's exact-case test and its summary |
| `make reset-sim scan-sim` | the four-state reset simulation and the scan shift simulation |
| `make flat-timing clock-tree-check utilization-check` | the project's own post-layout checks, on the final netlists, SPEF and databases |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, abstract LEF with antenna gate areas, Liberty for each corner, netlists with and without supplies, SPEF for each corner from the kit's extraction rules, and one SDC for each mode |
| `make views-test` | the views' refusals of bad inputs |
| `make checks-test` | each of those checks on its bad input, which must fail |

The test command is `make ci`; `.ci/run` installs what it needs and calls it.
Build results go to `build/`, which is never committed.
