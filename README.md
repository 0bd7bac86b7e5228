# Zapaleria-SCD decoder core

Zapaleria-SCD is the collision-clustering surface-code decoder core of a
qubit-controller ASIC. It decodes two distance-9 logical qubits, X and Z
checks apart, in four identical lattice lanes that share an ingest unit, a
round buffer, a mask store and a row-wise peeler. Syndrome rounds arrive every
1 us on a 32-bit stream from the west, corrections leave on a 32-bit stream to
the east, and an APB3 register file on its own clock holds the settings and
the memory BIST. It is built in sky130 (`sky130_fd_sc_hd`) at 75 MHz, with
the lane hardened once and placed four times, and six OpenRAM SRAM macros.

![Placed core](runs/core_place.png)

The design is defined in the [specification](doc/spec.rst), its ports and
registers in the [interface document](doc/interface.rst), and its review in
the [design review](doc/design_review.rst). The [verification
plan](doc/verification.rst), the [scan and BIST notes](doc/test.rst) and the
[integration notes](doc/integration.rst) complete the set.

## Status

The design is **not signed off**. It has been taken through placement at
both levels, and the lane through its clock tree, global route and a
detailed route that did not converge: 102,661 violations after two
iterations, mostly met1 shorts and spacing (run lane-route-w7, on the
scripts of c8521d1). The lane's wiring needs more of met1 to met4 than its
outline holds. Larger outlines and a placement of the lattice registers by
script did not make it routable at global route; the [lane route
record](runs/lane_route.rst) gives the figures. The core's clock tree and
routing, GDS and the full `signoff` runs are not done yet; the core's clock
tree stage is written and has run once on the placed lane's views (run
core-cts-w7, whose stage inputs hash equal to those of 6fca777). Other figures
below come from the runs named in the [run table](runs/runs.rst), made on
commits e346c8d to 2366439; the RTL and constraints did not change since.
A clean checkout of e1a4f4f reproduced the bench, mutant, lane placement
and early sign-off figures, and one of 8b27d2b the core's placement.

| target | limit | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | 13.333 ns | lane WNS +2.06 ns, core WNS -0.135 ns (placement, ideal clocks, estimate) | lane-place-w7, core-place-w7-b |
| hold at ff_n40C_1v95 | 0 ns | lane +0.056 ns at global route; core not measured (no clock tree) | lane-grt-w7 |
| cycles per round and lane | 75 | 75 | bench workload |
| latency, window complete to first correction | 74 cycles | 70 | bench latency |
| memory BIST, all six macros | under 25,000 cycles | 20,508 | bench bist |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 100% | signoff mutants |
| coverage of lines and branches | 90% | 100%, 99.7% | signoff coverage |
| lane cells | 15,000 planned | 14,207 at a window of 7 | lane-place-w7 |
| lane utilization | 50% final | 48.6% after global route, with taps, tree, repair and diodes | lane-grt-w7 |
| channels between lanes | 30 um at most | 29.92 um | core-place-w7-b |
| core outline and aspect ratio | 1.5 at most | 2,292.18 x 2,143.36 um, 1.07 | core-place-w7-b |
| scan chains | four per level, within 10%, 1,200 at most | lane 530, 529, 529, 529; core 605, 606, 606, 606; shift simulation passes on all eight | lane-place-w7, core-place-w7-b |
| clock insertion and skew | 6.0 ns, 0.8 ns (2.5 ns inside a lane) | lane 2.00 to 2.51 ns, skew 0.51 ns at ss; flat 5.06 to 5.61 ns, skew 0.55 ns at ss, with 2.5 ns standing in for the lane's tree (estimate) | lane-grt-w7, core-cts-w7 |
| static IR drop | 1.0% lane, 2.0% core | not analysed | |
| lane detailed route | no violation | 102,661 violations after two iterations | lane-route-w7 |

What is closed:
- specification, interface, review table and reference model, with the
  exact decode cases passing in the model;
- the RTL of every unit at full size, and the self-checking testbench with
  twelve runs, all passing in `signoff run --only lock,design,bench`;
- constraints for `func`, `bist` and `shift` at both levels, and the
  `signoff --early` checks of both levels;
- mutants (26 of 30, and 20 of 20 in control logic) and coverage;
- synthesis, floorplan, power grid and placement with scan at both levels,
  with placed timing within 0.67 ns of the period at the slow corner;
- the four-state reset simulation and the scan shift simulation through the
  lane's and the core's own chains;
- the project's own post-layout checks (flat timing across both levels,
  clock insertion, skew and slew, lane utilization and channels), each
  seen to fail on its bad input in `make checks-test`. They have not run on
  a final layout, because neither level has a clean route.

What is open is listed in the [pending list](signoff/pending) and in the
known limitations of the specification. The main items are a routable
lane, the core's clock tree and routing, GDS,
the full sign-off runs in every mode, the hand-off views, the flat timing,
insertion and IR scripts, and the decode limitation for a data error whose
partner check is misread.

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts at
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3 and the sky130A PDK at
`$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`.

| command | what it does |
|---|---|
| `make ci` | the landing check: model test, `signoff --only lock,design,bench,mutants`, the lane through placement, `signoff --early` on both levels, the floorplan and scan rules check and its failing cases, the failing cases of the post-layout checks |
| `make lane` | the lane from RTL through its detailed route, and its views for the core from the routed lane (`LANE_VIEW_SOURCE=4_place` writes them from the placed lane, as CI does) |
| `make place-core` | the core through placement, using the lane's views |
| `make model` | the model's exact-case test and its summary |
| `make reset-sim scan-sim` | the four-state reset simulation and the scan shift simulation |
| `make flat-timing clock-tree-check utilization-check` | the project's own post-layout checks, on the final netlists, SPEF and databases |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, abstract LEF with antenna gate areas, Liberty for each corner, netlists with and without supplies, SPEF and one SDC for each mode |
| `make views-test` | the views' refusals of bad inputs |
| `make checks-test` | each of those checks on its bad input, which must fail |

The test command is `make ci`; `.ci/run` installs what it needs and calls it.
Build results go to `build/`, which is never committed.
