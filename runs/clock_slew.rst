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

Five kinds of change were tried on lane-g3's placement, at the tree stage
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
- lane-t6: the clones of lane-t5 with a tree built for slew below each.
  The lane is cut into eighths (four by two) and each gate gets a clone in
  every eighth that holds its registers. Each clone drives exactly one
  clkbuf_16 beside it, and under that buffer our own script builds
  clkbuf_16 levels where no buffer drives more than 75 fF (pins, and the
  wire estimated from the span of its loads plus 10 um for each clkbuf_16
  load) and no segment is longer than 250 um. The ungated part from the
  clock pin to the clones is a shortest-path tree with buffers added from
  the far end up to the same budget. The lane's balancing then evens out
  the branches. The tree builder is not used. Twelve variants were run.
  With quarters in place of eighths the edge and defect clocks needed
  three to four levels below their buffer, and the latest register came
  0.5 to 0.9 ns later. A budget of 80 fF left 12 pins over for no gain in
  latency.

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
   * - lane-t6, gates cloned per eighth, each clone on one buffer
     - 0 of 4,286
     - 3.080 to 3.294
     - 980 and 89 gate clones

The trees that leave fewer than 20 pins over add 1.3 to 2.5 ns to the
lane's latest register, except lane-t6, which meets 150 ps at every one of
its pins (worst 0.143 ns) for 0.44 ns over lane-g3's latest register. Its
latest register passes the root buffer, three ungated stages, balancing
stages, the gate (0.33 ns), the gate's buffer and one level, at 0.27 to
0.33 ns a clkbuf_16 stage with the 5% late derate. lane-t5's clones take
the worst pin from 0.727 to 0.500 ns and the count from 916 to 403 for
0.16 ns, and with the repair to 186 for 0.45 ns, where the gates' own edge
and the buffers between the middle and the quarters stay over. The core's
share, about 2.6 ns from the clock port to the lane's clock pin on
core-g24, has 498 pins over as well, and its trunks cross up to 2 mm of
the core.

The core's trees
----------------

Four trials on core-g28's placement with the ``clk`` pin moved under the
lane channel (as core-g29 places it) ran the core's tree stage alone, with
the tree-stage estimate at ss. The baseline has 496 of its 3,500 tree pins
over 150 ps: 265 leaf buffer inputs, 105 upper buffer pins, 56 on the
trunks and 41 clock pins.

.. list-table:: core tree stage at ss, core-g28's placement, ``clk`` moved
   :header-rows: 1

   * - tree
     - pins over 0.150 ns
     - latest sink (ns)
     - lane clock pins (ns)
   * - core-t0, the flow's tree
     - 496 of 3,500
     - 5.219
     - 2.128
   * - core-t1, twins from 0.15 ns, up to six rounds
     - 214 of 3,680
     - 5.136
     - 2.044
   * - core-t2, sink clusters of 10 within 50 um, a buffer every 250 um on the tree builder's segments
     - 550 of 3,664
     - 5.218
     - 2.128
   * - core-t3, core-t1 with trunk repeaters every 300 um
     - 183 of 3,684
     - 5.728
     - 2.637
   * - core-t4, core-t3 with twins from 0.12 ns, up to eight rounds
     - 184 of 3,924
     - 5.826
     - 2.735

Twins from 0.15 ns take the count to 214 for no latency, since the lane
trunk's own stages get twins as well. Built in full as core-g30, they
spread the core's flops from 5.097 to 5.602 ns at ss on the global route
(5.084 to 5.438 ns on core-g29), and the skew over every sink came to
0.804 ns against the 0.8 ns limit, so that run was stopped in detailed
routing and the twins stay at 0.30 ns. Trunk repeaters every 300 um clear
the trunks but add 0.59 ns to the lane clock pins. What remains after
core-t1 are upper and leaf buffer inputs on nets that run round an SRAM,
such as ``clkbuf_leaf_30_clk_core_west_north``, west of the round-buffer
SRAMs and fed from about 1.2 mm away round the upper one (0.398 ns), and
the trunks' 700 um spans.

Why the two limits collide
--------------------------

A path from the core's clock port to a far lane register runs about 2 mm to
the lane's clock pin, 400 um to the gates in the middle of the lane and
650 um back out to the lane's corner. At 250 to 300 um of wire a stage and
0.25 to 0.32 ns a clkbuf_16 stage at ss, that is about 12 stages, 3.6 ns,
before the clock gate (0.35 to 0.40 ns), the fan-out levels of the gated
trees and the balancing stages that bring the fifteen branches of a lane
and the region trees of the core to one latency. The trees of core-g24
reach 5.657 ns with fewer, slower stages. None of the trials found a lane
tree that meets 150 ps at ss and leaves the flat insertion within 6.0 ns
by our estimate, so the flow keeps lane-g3's tree, and the clock slew at
ss stays open. core-g28, whose core trees differ from core-g24's only in
the four SRAM gaps, reads 4,674 tree pins over at ss and the same 5.657 ns.
core-g32 moves the ``clk`` pin 700 um east, under the channel that feeds
the lanes' clock pins, and reads 4,683 pins over and 5.324 ns.

Open
----

- lane-t6 meets the limit inside the lane at the tree stage. Added to
  core-g28's 5.657 ns, its 0.44 ns would take the flat insertion to about
  6.1 ns, over the 6.0 ns limit. core-g32 places the ``clk`` pin under the
  channel that feeds the lanes and reads 5.324 ns, so lane-t6 would come
  to about 5.7 to 5.8 ns. Both sums mix estimated and extracted parasitics
  and were not measured. The core's own trees need the same work. On core-g28, with sign-off's
  extraction at ss, 473 of the core's 3,536 tree pins are over (4,674 of
  both levels), most of them leaf buffer inputs on the upper nets of the
  region trees, worst 0.435 ns at ``clkbuf_leaf_30_clk_core_west_north``. Its clones change the
  lane's netlist (sign-off's equivalence proves clock gates as enables).
- lane-t6's tree, written into the lane's tree stage and taken to global
  route on lane-g3's placement, left 339 of 4,327 tree pins over 150 ps at
  ss on the global route's parasitics (lane-g3: 1,068 of 2,904, worst
  0.898 ns), worst 0.189 ns, on 32 nets whose routed capacitance came 1.28
  times the placement estimate. The latest register came 0.369 ns after
  lane-g3's, setup +0.129 ns and hold +0.064 ns, no overflow, 42.9%
  utilization. At the tree stage, lane-t6's trial script with a 60 fF
  budget took the registers to 3.634 to 4.454 ns (1.16 ns more at the
  latest, 1,456 tree cells) and left six balancing pins over, so a tighter
  budget alone costs more than the insertion margin. A wire model scaled
  to the routed capacitance would act the same way. What the tree can
  spend is the margin that core-g32's pin move opened (0.676 ns), so the
  routed misses have to be mended net by net, as the core's ECO does
  for slew, rather than by a tighter budget everywhere. Neither that script nor
  lane-t6's trial script is in the repository.
- The other trials ran at the tree stage only, at ss alone. Their repair and
  rebuild scripts were not taken into the flow and are not kept, and no
  trial was routed or timed for setup and hold.
