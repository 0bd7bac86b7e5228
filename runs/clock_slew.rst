Clock slew at the slow corner
=============================

Our own clock check holds every pin of both trees, buffers, gates and clock
pins, to 150 ps at ss, the figure that sign-off applies to register clock
pins at tt. Sign-off passes at tt on both levels (lane 129.85 ps, core
105.51 ps), but the flat check on core-g24 fails at ss::

    FAIL slew: func at ss_100C_1v60, 4698 pins over the limit, 0.902 ns at u_lane0/clkbuf_3_2_0_row_clk[1]_twin/A over 15217 pins of clk and pclk, limit 0.150 ns

The same run measures 5.657 ns of insertion against the 6.0 ns limit, so a
tree that meets the slew limit may add at most 0.343 ns anywhere on the path
from the clock port to the latest sink.

Where the pins are
------------------

A dump of every tree pin of core-g24 at ss, with the extracted parasitics of
the flat check, splits the misses as follows.

.. list-table::
   :header-rows: 1

   * - level
     - tree pins
     - over 150 ps
     - mostly
   * - each lane
     - 2,946
     - 1,050
     - register clock pins at 0.150 to 0.212 ns (562), tree buffer pins at up to 0.902 ns (391)
   * - core
     - 3,433
     - 498
     - trunk and region-tree buffer pins at 0.150 to 0.473 ns (459)

Each of the lane's 15 clock gates stands in the middle of the lane and
clocks registers spread over all of it. The tree builder gives each gated net
an H-tree with buffers at its root and its leaves only, so one clkbuf_16
drives ten to fourteen leaf buffers over the whole lane. Its log for one row
clock reads::

    [INFO CTS-0034]     Segment length (rounded): 12.
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.
    [INFO CTS-0101]  Average sink wire length 481.69 um
    [INFO CTS-0102]  Path depth 2 - 2

A clkbuf_16 reaches 150 ps at ss only below about 80 fF, which is about
300 um of clock wire, so a tree that meets the limit needs a buffer on every
branch at most that far apart.

Trials
------

Four kinds of change were tried on lane-g3's placement, at the tree stage
alone, with the lane's own tree script up to and including its branch
balancing. The figures are the estimate at ss (placement parasitics), for
the 2,854 or more tree pins of the lane and for the register clock pins'
latency from the lane's clock pin. The extracted figures of lane-g3 run
about 1.2 times the estimated slew on the top nets.

- lane-t2: the tree builder's own settings. A maximum slew for its
  characterization (0.15 ns) and a branching-point buffer distance alone
  left the tree as it was. A buffer distance of 100 or 250 um and smaller
  sink clusters put buffers on the H-tree's segments. repair_clock_nets
  with a maximum wire length of 150 or 250 um added 124 to 334 buffers::

      [INFO RSZ-0048] Inserted 334 buffers in 109 nets.

  Its buffers are small, and the slowest pins moved to their inputs.
- lane-t3: a repair after the tree builder. Every net whose slowest pin is
  over 0.13 ns, once the nets above it are under, is split. A leaf buffer
  gets a twin fed from its own input that takes the far half of its
  registers, and a net above the leaves a new stage for each half or a
  repeater toward a far load. Rounds repeat until no net is over.
- lane-t4: the upper levels rebuilt. The gated and free-running branches
  keep the tree builder's leaf buffers, lose the buffers above them, and
  get a new tree by repeated median splits of the leaves, a buffer at the
  centroid of each split, and two buffers side by side where one would
  drive more than 240 um of wire. The repair of lane-t3 then ends it. In
  one variant the 847-register tree of edge_clk keeps the tree builder's
  levels, and the repair splits leaves only.
- lane-t5: the clock gates cloned. Each gate gets a copy for every quarter
  of the lane that holds its registers, placed amid them, with the same
  clock, enable and test-enable nets (39 clones for 15 gates), and each
  quarter's gates hang on a buffer of their own behind a buffer at the
  middle. The tree builder then builds a tree for each quarter, and
  lane-g3's leaf twins, or lane-t3's repair, end it.

.. list-table:: lane-g3's placement at ss, tree stage estimate
   :header-rows: 1

   * - tree
     - pins over 0.150 ns
     - register clock latency (ns)
     - tree cells
   * - lane-g3's tree script
     - 916 of 2,854
     - 2.617 to 2.850
     - 352
   * - lane-t2, buffers every 100 um
     - 728 of 3,080
     - 3.032 to 3.339
     - 465
   * - lane-t2, buffers every 250 um, sinks in clusters of 8 within 80 um
     - 930 of 3,136
     - 3.033 to 3.595
     - 493
   * - lane-t2, repair_clock_nets at 250 um
     - 930 of 3,072
     - 2.905 to 3.815
     - 337 and 124 wire buffers
   * - lane-t3 on lane-g3's tree
     - 5 of 4,472
     - 3.390 to 5.358
     - 1,161
   * - lane-t4, every branch
     - 16 of 3,794
     - 3.534 to 4.158
     - 822
   * - lane-t4, edge_clk as built
     - 370 of 3,336
     - 2.857 to 3.670
     - 593
   * - lane-t5, leaf twins over 0.13 ns
     - 403 of 3,330
     - 2.788 to 3.014
     - 544
   * - lane-t5 and lane-t3's repair
     - 186 of 3,638
     - 3.051 to 3.299
     - 698

The trees that leave fewer than 20 pins over add 1.3 to 2.5 ns to the
lane's latest register. The clones come closest: they take the worst pin
from 0.727 to 0.500 ns and the count from 916 to 403 for 0.16 ns, and with
the repair to 186 for 0.45 ns, where the gates' own edge and the buffers
between the middle and the quarters stay over. The core's share, about
2.6 ns from the clock port to the lane's clock pin on core-g24, has 498 pins
over as well, and its trunks cross up to 2 mm of the core.

Why the two limits collide
--------------------------

A path from the core's clock port to a far lane register runs about 2 mm to
the lane's clock pin, 400 um to the gates in the middle of the lane and
650 um back out to the lane's corner. At 250 to 300 um of wire a stage and
0.25 to 0.32 ns a clkbuf_16 stage at ss, that is about 12 stages, 3.6 ns,
before the clock gate (0.35 to 0.40 ns), the fan-out levels of the gated
trees and the balancing stages that bring the fifteen branches of a lane
and the four region trees of the core to one latency. The trees of core-g24
reach 5.657 ns with fewer, slower stages. None of the trials found a lane
tree that meets 150 ps at ss without taking the flat insertion over 6.0 ns,
so the flow keeps lane-g3's tree and core-g24's, and the clock slew at ss
stays open with its figure from core-g24.

Open
----

- The clones of lane-t5 with a tree built for slew below each of them, and
  a gate that drives only one buffer, are the most promising next step.
  They change the lane's netlist (sign-off's equivalence proves clock gates
  as enables) and need the review that such changes get, and the core's
  trees need the same work for their 498 pins.
- The trials ran at the tree stage only. Their repair and rebuild scripts
  were not taken into the flow and are not kept, and no trial was routed.
