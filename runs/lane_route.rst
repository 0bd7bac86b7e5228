Lane detailed route
===================

The lane as placed in lane-grt-w7 (689.08 x 467.84 um, 48.6% with taps,
tree, repair and diodes) was taken through detailed routing on met1 to
met4 in run lane-route-w7. The router did not converge, and the lane has no
clean route yet.

What the tools reported
-----------------------

Global routing had been run with no layer adjustment, because every cut of
the layers' capacity had left overflow (see the lane back-end record). It
ended without overflow, but with met1 almost full::

    Layer         Resource        Demand        Usage (%)
    met1             89957         71085           79.02%
    met2             85502         50235           58.75%
    met3             63111         39796           63.06%
    met4             42306          5011           11.84%
    [INFO GRT-0018] Total wirelength: 1518828 um

The detailed router's count rose instead of falling::

    [INFO DRT-0199]   Number of violations = 97472.
    [INFO DRT-0199]   Number of violations = 102661.
    [INFO DRT-0267] cpu time = 02:46:01, elapsed time = 00:43:10

Of the violations listed in the report, 7,892 are met1 shorts and 6,418
met1 spacing faults, 2,502 and 1,850 the same on met2, and 1,332 on met3.
The report lists at most 10,000 of each type, so these are lower bounds.

Diagnosis
---------

We read the placement by register names. The placer lays each round out as
a strip across the whole lane, with the 40 sites of a round in one line. The
half-perimeter wirelength is 935,000 um for 15,900 nets. The growth logic
has 406,000 um of it. A further 300,000 um lies on nets that placement
repair had to buffer because they are long. Most of these buffered nets are
single nets between sites, and only a few are control broadcasts (scan_en,
shift, growing and the wave's row selects). Global routing needs about
4.9 um of wire for each um2 of the lane. With met1 largely taken by cell
pins and rails, met1 to met4 do not hold that much wire.

Trials
------

Each trial was judged at global route. None reached a routable result, so
the committed flow is unchanged.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result at global route
   * - square outline
     - 566 x 569 um, same utilization, adjustments 0.6, 0.45, 0.2, 0.15
     - stopped with GRT-0229 after the overflow iterations
   * - larger outline
     - 650 and 709 um square (40% and 35% final), density 0.65
     - overflow left after 1,000 extra iterations, stopped
   * - larger outline, spread
     - 650 and 604 um square, density 0.45 and 0.50, adjustment 0.2
     - overflow left after 300 extra iterations, stopped
   * - lattice placement
     - lattice registers fixed in one block per round, rows west to east
     - no overflow without adjustment; met1 67.5%, met2 75.0%, met3 31.6%,
       met4 61.9%; the same wirelength (1,537,444 um), now mostly vertical
   * - lattice placement, larger
     - the same in 709 x 710 um, adjustment 0.2
     - overflow 4,216 (met2 2,868, met4 1,320), wirelength 2,344,447 um

The lattice placement moved the demand from the horizontal layers to the
vertical ones but did not shorten the wires. A larger outline spread the
lattice further, and the wires grew with it.

Open
----

- The lane has no route with zero violations, so it has no GDS that passes
  DRC. The sign-off runs of the lane and the core wait for that route.
- Wire demand, not cell area, sets the lane's size. The next attempts are a
  placement that folds the lattice so that its rounds and rows are both
  short, and a review of the wave's row multiplexers, which gather every
  row of a column into one place.
- Clock-pin slew in this tree reaches 0.21 ns at ss against the 0.150 ns
  that the tree is built to. The worst pins are on level-three nets of the
  row clocks, which reach registers spread over the whole lane. Tighter
  sink clustering (10 sinks, 35 um) made the worst pin slower (0.34 ns), so
  that change was not kept.

Sign-off run on the unclean route
---------------------------------

We ran `signoff run` on the lane as routed in lane-route-w7, with every
layout, logic and timing check except DRC and LVS (run
signoff-lane-route-w7, ``build/signoff/lane_dirty``). Its summary line::

    figures: ... wire_length_um=1.2315e+06 period_ns=13.333
      setup_slack_ns=0.056058 hold_slack_ns=0.046853 timed_endpoints=15328

- Placement, grid, corners, parasitics, slack, sdc, constrained and
  exceptions pass. Setup slack is +0.056 ns and hold slack +0.047 ns over
  every mode and corner, on wires that still have shorts.
- Clock-pin slew is 165.97 ps at tt against 150 ps, at 68 of 2,117 pins
  (worst g_row[1].odd_q[33]_reg/CLK).
- At ss, 104 pins are over the 1.5 ns slew limit (worst 1.765 ns) and 20
  drivers over their capacitance limit, on nets that the detours of the
  unclean route lengthened.
- Antennas: 174 nets over the ratio.
- The logic checks could not read the netlist: the tree stage had given a
  balancing buffer and its output net the same name (clk_balance3216).
  The tree script now names them apart; the lane must be rebuilt from its
  tree stage before those checks can run.
