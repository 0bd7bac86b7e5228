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

The slew tree in the flow (lane-t7 and lane-t8)
-----------------------------------------------

lane-t6's tree is now in the flow as the slew tree (``make LANE_TREE=slew
lane``, ``flow/scd_lane/slew_tree.tcl``): gate clones for every eighth of
the lane, one clkbuf_16 behind each clone, the slew-bound levels below it,
the shortest-path ungated tree with repeaters, and the lane's own
balancing. A repair (``clock_slew.tcl``) then gives a twin to every
clkbuf_16 net of four loads or more that is over 0.125 ns at ss on the
placement estimate, from the top down, for up to six rounds before the
balancing and three after it. The default stays the tool's tree of lane-g3
(``LANE_TREE=tool``). The variants below ran from lane-g3's placement
through the tree stage and global route, with figures at ss on the global
route's parasitics (tree pins over 150 ps, and the latest and earliest
register clock pins from the lane's clock pin).

.. list-table:: slew tree variants, global route at ss
   :header-rows: 1

   * - variant
     - tree pins over 0.150 ns
     - register clock latency (ns)
     - what decided
   * - lane-t6 in the flow, no repair
     - 339
     - 2.924 to 3.667
     - 32 nets at 1.28 times the estimated capacitance
   * - repair after global route, incremental route
     - not finished
     - 
     - the twins' new nets read up to 0.307 ns, then ``EST-0104`` (inconsistent parasitics state) at the next repair
   * - repair after global route, full route again each round
     - not finished
     - 
     - ``EST-0026`` missing routes to moved pins, then ``EST-0104``
   * - lane-t7c, repair at 0.125 ns in the tree stage, twins of two loads or more beside the original
     - 69 (13 nets)
     - 2.898 to 3.701
     - nets of 80 to 103 fF, up to 1.5 times the estimate (``clknet_tree_285``: 93 fF)
   * - repair at 0.110 ns
     - not routed
     - 
     - the twins of the gates' own buffers put 19 clock gate outputs over, which nothing can repair
   * - lane-t7e, as lane-t7c, a net waits while its driver's input is over
     - 59
     - 2.920 to 3.944
     - ``clkbuf_tree_498_twinc1_56_twinc3_93``, a trunk twin beside its original, reached its one load 277 um away with 264 fF and 0.406 ns; skew 1.024 ns; hold -0.024 ns stopped the detailed route
   * - lane-t7f, twins amid their loads
     - 125
     - 3.047 to 3.913
     - the nets above the twins grew; clock gate outputs up to 0.211 ns
   * - lane-t7g, twins beside, nets of four loads or more (the flow)
     - 73 (14 nets)
     - 2.911 to 3.777
     - trunk nets of two to four loads at 83 to 92 fF, which the repair leaves, and one balancing stage (clkbuf_2, 20.8 fF, 0.186 ns)

lane-t8 took lane-t7g's tree through detailed routing. On the kit's
extraction of the routed lane at ss, 42 of its 4,519 tree pins are over
150 ps (worst 0.170 ns, ``clknet_tree_497``, three loads at 94 fF), where
lane-g3's routed lane has 1,050 of 2,947 over (worst 0.902 ns,
``clknet_0_row_clk[1]``, 583 fF). The price is latency: on the same
extraction the lane's register clock pins lie 3.154 to 3.600 ns from its
clock pin, against 2.640 to 3.148 ns for lane-g3, 0.452 ns more at the
latest. Added to core-g32's 5.324 ns, that estimate comes to about 5.78 ns,
under the 6.0 ns limit, but no core was built on this lane. At global
route setup was +0.147 ns and hold +0.068 ns, with 43.5% utilization.

The lane's back end did not close on lane-t8 in the time this record
covers:

- the detailed route left one short, a balancing stage's net against VDD
  on met1 (``g_row_gate[6].u_gate/clk_balance_net1136``), which twenty
  iterations did not move, and so no antenna repair ran (55 nets over the
  ratio). The ECO now moves the smallest cell of such a net four rows and
  routes it again, which left no violation after four iterations (moving it
  ten sites along its row, the cell was legalized back onto its site);
- the ECO's repair with 10% margins split the scan enable's 101-pin net
  and 23 others, although no pin was over a limit on the extraction, and
  the detailed route began with 5,635 violations and had 1,435 left after
  six iterations (with four clock twins as well, 6,813 and 1,609 after
  eight). With the margins at zero nothing was split, but the second round
  of antenna repair began the detailed route again with 7,912 violations
  and had 1,612 left after four iterations, when the run was stopped. The
  flow keeps the 10% margins of lane-g3's ECO;
- twins added by the ECO on the extraction were dropped, since the route
  above never finished with them.

The slew tree is therefore not signed off, and lane-g3's tree stays the
lane's tree. ``make lane`` with the default tree was run again at this
commit (run lane-g3r) to confirm that the new stage scripts leave lane-g3
as it was.

Inverter pairs (a clkinv_8 driving a clkinv_16) were tried as the stronger
driver: at ss, with 0.12 ns at the input, a pair takes 0.262 ns into
100 fF with 0.119 ns of slew, where a clkbuf_16 takes 0.339 ns with
0.181 ns, but its input has 21.6 fF to the clkbuf_16's 7.9 fF (figures from
the ss Liberty in OpenSTA, one cell into a fixed load). At the lane's tree
stage, pairs for the whole ungated tree (95 fF, 350 um), for its repeaters
alone, or for single-load clkbuf_16 in the mend each left more nets over
0.125 ns (57 to 61 against 37) and the latest register 0.12 to 0.23 ns
later, because the pairs' inputs loaded the nets above them. In the core
(core-t5, core-g32's placement, tree stage estimate), pairs every 450 um in
place of the trunks' clkbuf_16 every 700 um took the core's tree pins over
150 ps from 474 of 3,503 to 428 of 3,663, all of them off the trunks, but
the lanes' clock pins came 0.15 ns later (2.207 against 2.064 ns) and every
sink with them (4.790 to 5.306 against 4.647 to 5.156 ns). That trial is not
in the flow.

A second core trial (core-t6, the same placement) lowered the tree stage's
twin threshold from 0.30 to 0.20 ns and allowed six rounds in place of
three (53 nets split). On the global route it left 506 of the core's 3,564
tree pins over 150 ps at ss, against 520 of 3,508 for core-g32, with the
worst pins unchanged (``clkbuf_leaf_25_clk_core_west_north``, 0.495 ns),
while the core's flops spread from 4.987 to 5.514 ns (core-g32: 5.084 to
5.438 ns), skew over every sink 0.830 ns and setup -1.150 ns. Twins on
some nets of a region tree and not on their neighbours make those
sub-trees early, which the balancing by region cannot see. That trial is
not in the flow either.

Slew trees at both levels (lane-g4, core-g33, core-g34)
-------------------------------------------------------

The slew tree became the lane's tree (``LANE_TREE ?= slew``), and the core's
region trees, trunks and lane feed were rebuilt for the same limit. On the
final layouts the flat clock check now reads::

    FAIL slew: func at ss_100C_1v60, 72 pins over the limit, 0.161 ns at u_lane3/rnd_ready_reg/CLK over 22475 pins of clk and pclk, limit 0.150 ns
    PASS insertion: func at ss_100C_1v60, 5.441 ns at u_lane0/round_q[1]_reg/CLK, limit 6.000 ns
    PASS skew: func at ss_100C_1v60, 0.514 ns from 4.927 ns at u_lane3/grown_temporal[125]_reg/CLK to 5.441 ns at u_lane0/round_q[1]_reg/CLK, limit 0.800 ns

The 72 pins are the lane's own 18, four times over. The core's own 4,321
tree pins (the lanes' clock pins included, the lanes' insides not) read
none over 150 ps at ss on the core's extraction, and the fast corner passes
at every pin (0.072 ns at most, against 977 pins over on core-g32).

The lane (lane-g4)
~~~~~~~~~~~~~~~~~~

lane-t8's tree with one change: the trunk nets that feed only clkbuf_16,
the farthest over 150 um from the driver (8 nets), route at twice the
spacing. On lane-t8 the trunk nets of two to four loads had come out of the
route at up to 1.25 times the estimate, and about 40% of their wire
capacitance in the kit's extraction was coupling.

- Two other fixes were tried first. A trunk budget of 62 fF in place of
  75 fF (lane-s1) gave 11 trunk buffers for 8 and moved the balancing
  target from 3.231 to 3.683 ns at the tree stage, so it was stopped
  there. The double spacing on all 157 tree nets that feed only buffers and
  gates (lane-s2) needed 47 extra global-route iterations, and the
  incremental route after its first repair had not ended after 20 minutes
  (``GRT-0273``, the router taking the rule off 17 nets), so it was
  stopped.
- A clone split for gates with more than 60 registers in an eighth
  (lane-c1, tree stage only) gave the edge and mask gates one level below
  their buffer, but 25 groups and 11 buffers in the ungated tree for 18
  and 8, and the balancing target went from 3.231 to 3.617 ns. Not kept.

lane-g4's route took about 70 minutes (three antenna rounds, each starting
the detailed route again at 5,000 to 15,000 violations), and its ECO about
35 (17 nets rerouted, then one antenna round). On the ECO's extraction 13
tree pins were over 150 ps at ss, and on the final extraction 18 of 4,539
(worst 0.161 ns), on four nets:

.. list-table:: lane-g4, tree nets over 150 ps at ss, final extraction
   :header-rows: 1

   * - net
     - loads
     - capacitance (fF)
     - worst (ns)
   * - ``clknet_tree_464`` (free-running, three registers 136 um away)
     - 3
     - 87.8
     - 0.161
   * - ``clknet_tree_169`` (gated level, four registers)
     - 4
     - 84.4
     - 0.155
   * - ``clknet_tree_492`` (trunk, double spacing)
     - 4
     - 81.1
     - 0.152
   * - ``clknet_tree_495`` (trunk, double spacing)
     - 3
     - 81.7
     - 0.152

The register clock pins lie 3.137 to 3.547 ns from the lane's clock pin at
ss (lane-g3: 2.640 to 3.148 ns). Sign-off (signoff-lane-g4) passes with
setup +0.239 ns at ss and hold +0.072 ns at ff, clock pin slew 100.8 ps at
tt (lane-g3: 129.85), and equivalence on the gate clones passes. The price
is power and area: 4.61 mW in the bench's workload against 1.96 mW, 3.61 mW
of it in the clock tree, and 172,639 um2 of cells against 159,676 (43.7%
utilization against 40.6%).

The core (core-g33 and core-g34)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder is no longer used at the core either. Five trials ran the
tree stage and global route on core-g32's placement with lane-g3's views
(figures at ss on the global route):

.. list-table:: core trials, global route at ss
   :header-rows: 1

   * - trial
     - change
     - tree pins over 150 ps
     - lane clock pins (ns)
     - setup (ns)
   * - core-g32
     - the flow as it was
     - 520 of 3,508
     - 2.241 to 2.276
     - -0.027
   * - core-s1
     - region trees of slew-bound clkbuf_16 levels under a head at the
       middle of their flops, trunks and lane feed of inverter pairs
       every 450 um on the old equal-arm tree
     - not counted (root net 209 fF, 0.328 ns; taps 163 fF)
     - 2.563 to 2.587
     - -0.797
   * - core-s3
     - the lane feed as a budgeted tree of pairs from a pair at the root,
       a clkbuf_16 in front of each lane pin, region and test trunks
       behind a fan-out at the root, each trunk's first pair at its start
     - 15 of 3,785
     - 2.010 to 2.075
     - -0.512
   * - core-s4
     - core-s3 with a buffer at the pclk pin, the SRAM chains starting at
       the buffer whose net they join, fan-outs of two, and each buffer
       below a region head balanced as its own branch
     - 5 of 4,060 (0.1505 ns at most)
     - 1.985 to 2.061
     - +0.153
   * - core-s5
     - core-s4 with the level budget at 65 fF for 70
     - none (0.141 ns at most, stage report)
     - 1.991 to 2.065
     - -1.222

The pairs on the equal-arm tree were slower than core-g32's clkbuf_16,
because the root net carried the first span of every trunk and each tap
drove both arms' first spans. A chain of each kind with its wire as a fixed
load, timed in OpenSTA at ss, gives the pair (clkinv_8 into clkinv_16)
0.25 to 0.30 ns a stage into 70 to 100 fF of wire with at most 0.14 ns of
slew, 0.64 to 0.80 ns/mm, where a clkbuf_16 at the same slew takes
1.1 ns/mm and a buf_16 1.14 ns/mm. The feed was therefore rebuilt as a
budgeted tree of pairs with no shared first spans (core-s3), which reaches
the lanes 0.2 ns earlier than core-g32 and within the slew limit.

Setup at global route moved between -1.222 and +0.153 ns over the same
``syn_`` input paths to ``u_ingest`` (``syn_round[6]`` through a chain of 13
clkbuf_1 that placement's repair put on one long net), depending on
whether the repair removed those buffers (18 removed on core-s4, 11 on
core-s5); it does not follow the tree. core-s5's settings went into the
flow.

core-g33 is the core built on lane-g4 with these trees, from synthesis on.
Its global route read setup -0.474 ns on the same input paths and hold
+0.056 ns. After the routing ECO, sign-off (signoff-core-g33) read setup
+0.141 ns and failed on one hold endpoint::

    fail hold/shift/ff_n40C_1v95: -0.006584 ns (at least 0), syn_round[6] to u_ingest/syn_ready_reg/D; 1 of 7887 endpoints miss, by 0.006584 ns in all

The same path read +0.0002 ns in func, and flat timing read -0.045 ns on
four endpoints there in every mode, because the lanes' flops, which count
in the flat mean arrival that the port budgets start from, are clocked
before the core's (on the global route's estimate at ss, 5.060 to
5.546 ns against 5.333 to 5.670 ns). The ECO's
hold repair had given up on it (``RSZ-0064``). core-g34 is core-g33's
routed database through the ECO again, which now gives such leftovers a
buf_1 on their short path up to 0.10 ns of hold, as the tree stage does.

core-g34 signs off (signoff-core-g34: setup +0.131 ns at ss, hold
+0.097 ns at ff, shift +7.293 / +0.101 ns), and flat timing reads setup
+0.084 ns and hold +0.072 ns in every mode::

    SIGNOFF PASS scd_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS scd_core: 30 passed; not applicable: frozen, rebuilt, faults, record
    func.fast PASS hold: func at ff_n40C_1v95, WNS 0.072 ns, TNS 0.000 ns, 0 endpoints failing, worst at u_lane3/round_q[33]_reg/SCD
    func.slow PASS setup: func at ss_100C_1v60, WNS 0.084 ns, TNS 0.000 ns, 0 endpoints failing, worst at u_lane0/rnd_ready_reg/D

Both sign-off runs were made with ``--record``, so their figures stand in
``runs/signoff.csv``. Its clock figures are
core-g33's, since the ECO touched no clock net: 72 tree pins over 150 ps at
ss, all inside the lanes, insertion 5.441 ns against 6.0 ns and skew
0.514 ns against 0.8 ns. The core's own cells grew from 301,075 to
306,920 um2, and sign-off's power in the bench's workload from 93.06 to
108.41 mW, 15.36 mW of it in the clock network. Both power figures are
estimates, since the SRAMs' part rests on their typical view.

Trunk pairs and load cuts (lane-p1, lane-g5)
--------------------------------------------

Three changes to lane-g4's tree were tried together on lane-g4's placement.
They were kept apart from the flow as a patch until lane-g6 (below), which
took them in with the two ECO additions of lane-g5b.

- The ungated trunk is built of inverter pairs (a clkinv_8 into a
  clkinv_16) on lane-g4's Steiner arborescence, to 100 fF and 400 um a net
  on the estimate, while the clock root's net keeps the clkbuf_16 budget of
  75 fF. In the ss Liberty a clkinv_16 reaches 150 ps at about 128 fF
  (0.087 ns at 49 fF and 0.231 ns at 229 fF, rise), a clkbuf_16 at about
  78 fF; the budget counts the pair's 20.4 fF input. An earlier trial of
  pairs for the whole ungated tree (above) had loaded the nets above them;
  here only the trunk has them. The trunk's nets whose farthest load is
  over 150 um away route at twice the spacing (6 nets).
- The tree stage's twin rule takes the cut of the loads along x or y that
  leaves the larger part the least load, for any number of loads, and
  cuts a net of fewer than four loads only where that takes at least 15%
  off its load.
- The ECO cuts in the same way each clkbuf_16 net that the route's
  extraction puts over 140 ps at ss, where the larger part's load is
  predicted under 72 fF (the net's extracted wire per um of its spanning
  tree) and the net above stays under 140 ps with the twin's 7.45 fF input
  (1.40 ps per fF on a clkbuf_16 at ss).

.. list-table:: lane-g4 and the trial, tree pins at ss
   :header-rows: 1

   * - step
     - lane-g4
     - lane-p1 / lane-g5
   * - tree stage, estimate: pins over 125 ps after balancing
     - 71, worst 0.143 ns
     - 47, worst 0.140 ns
   * - tree stage: balancing target; register clock pins
     - 3.231 ns; 2.790 to 3.552 ns
     - 2.964 ns; 2.562 to 3.140 ns
   * - global route: pins over 150 ps (stage report)
     - 57
     - 48
   * - global route: register clock pins; setup; hold
     - 2.920 to 3.775 ns; +0.150 ns; +0.057 ns
     - 2.677 to 3.338 ns; +0.100 ns; +0.094 ns
   * - route extraction: pins over 150 ps
     - 13
     - 21; the ECO cut three nets
   * - final extraction: pins over 150 ps
     - 18 of 4,539, worst 0.161 ns
     - 6 of 4,431, worst 0.170 ns
   * - final extraction: register clock pins from the lane pin
     - 3.137 to 3.547 ns
     - 2.822 to 3.142 ns

lane-p1 is the tree stage and global route run apart from the flow (four
threads); lane-g5 is ``make lane`` with the patch, whose tree stage and
global route gave the same figures. The route took about 95 minutes (three
antenna rounds) and the ECO about 53 (23 nets routed again, one antenna
round), with no DRC or antenna violation left.

On the final extraction two nets are over:

- ``clknet_tree_441``, a free-running leaf of two registers and a diode at
  93.8 fF, 0.170 ns. Its loads lie on one side of the driver, so the best
  cut left 85 fF in its larger part and the ECO left it whole. Its route
  is 389 um long for a spanning tree of 221 um, and its extracted wire
  comes to 0.40 fF/um against the 0.227 fF/um that the tree is built on.
- ``clk_balance_net1172``, a clkbuf_2 balancing stage that drives the next
  stage 49 um away, 16.9 fF, 0.155 ns. The ECO cuts only clkbuf_16 nets
  and sizes nothing.

The trunk pairs' nets read 0.139 and 0.147 ns on the route's extraction
(``clknet_trunk_4``, 121 fF; ``clknet_trunk_1``, 132 fF, of which two
loads are twins that the tree stage added after the trunk was built).

Sign-off of lane-g5 (signoff-lane-g5) failed on one net and passed every
other item (setup +0.470 ns at ss, hold +0.099 ns at ff, 4.479 mW in the
bench's workload, 173,180 um2 of cells)::

    fail slew/func/ss_100C_1v60: 4 pins over; worst _2980_/B 2.071 ns (at most 1.5), ANTENNA_330/DIODE 2.071 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew1697/X 113.2 fF (at most 81.49)

``load_slew1697`` is the one buffer that the ECO's repair inserted
(``RSZ-0038``), a clkbuf_1 on the net ``active[74]``, chosen on the route's
extraction; the ECO's detailed route gave its new net 501 um of wire. The same detailed route also lengthens clock nets
whose pins do not change: on lane-g4, ``clknet_tree_169`` read 42.5 fF on
the route's extraction and 77.5 fF on the final one, its wire going from
185 to 366 um.

lane-g5b is lane-g5's route through the ECO again, in a separate work tree,
with two additions: the ECO's repair uses no clkbuf_1 or buf_1, and a
clock buffer smaller than a clkbuf_16 on a net over 140 ps is sized up one
step, as the tree stage's mend does. The ECO (28 minutes) sized
``clk_balance1176`` to a clkbuf_4 and cut the same three nets. On the
final extraction 4 of 4,429 tree pins are over 150 ps at ss, all on
``clknet_tree_441`` (0.170 ns), with the register clock pins 2.828 to
3.146 ns from the lane pin. Its sign-off run (signoff-lane-g5b) passed
electrical, slack (setup +0.471 ns, hold +0.099 ns), power (4.481 mW) and
the bench, but the ECO's detailed route stopped at its iteration limit
with one short on met1 (``select_down[3]`` to ``u_wave/net984``), so no
antenna round ran and two nets stayed over the antenna ratio
(``active[201]``, 505.27 for 400; ``round_q[21]``, 405.23). Its DRC and
LVS items failed on a GDS that KLayout wrote with placeholder cells,
because the technology file copied into the work tree's build folder
named the LEF by a relative path that did not resolve there; the GDS step
did not fail on it then. It now stops when KLayout reports a placeholder
cell (``creating dummy macro``): on that technology file it failed, and
with the file made again it wrote the GDS, on which sign-off's DRC passes
and its LVS fails on the short alone.

The core was built from synthesis on lane-g5b's views in the same work
tree (core-g35b, no sign-off run). The flat clock check at ss reads 5.041 ns
of insertion (core-g34: 5.441 ns), 0.426 ns of skew (0.514 ns) and 16 tree
pins over 150 ps (72), the lanes' 4 each; at ff every pin passes. The lanes'
registers now come 0.3 to 0.4 ns earlier against the core's, and flat
setup in func fails by 0.274 ns on two endpoints of the path of review
row L24, ``u_commit/lane_idle[0]_reg`` through 29 repeaters to lane 0's
``rnd_valid`` and on to ``u_lane0/sts_busy_reg``::

    func.slow FAIL setup: func at ss_100C_1v60, WNS -0.274 ns, TNS -0.337 ns, 2 endpoints failing, worst at u_lane0/sts_busy_reg/D
    func.slow FAIL slew: func at ss_100C_1v60, 16 pins over the limit, 0.170 ns at u_lane3/u_wave/prior_odd[32]_reg/CLK over 21969 pins of clk and pclk, limit 0.150 ns

So row L24 has to be fixed before this tree can be taken. Neither trial is
kept: neither lane signs off. A next run needs the ECO's
route to end clean (more iterations, or fewer nets rerouted), a remedy for
``clknet_tree_441``, and then the core from synthesis on the new views.

Inverter pairs on leaves and a second ECO round (lane-g6), kept
----------------------------------------------------------------

lane-g6 takes the change of lane-g5b into the flow, with three additions
to the ECO. Its tree stage, global route and route are lane-g5's (the
stage keys matched, so they were not run again).

- A clkbuf_16 net over 140 ps that no cut takes under 72 fF gets an
  inverter pair in place of its driver, a clkinv_8 into a clkinv_16 as on
  the trunk, where the net stays under 110 fF and the net above stays
  under 140 ps with the pair's 20.4 fF input. On ``clknet_tree_441``
  (94.0 fF) the net above, ``clknet_tree_440``, was predicted at 0.119 ns.
- The ECO's detailed route runs up to 64 iterations, the router's
  default. The first round's route ended clean after 13, and one antenna
  round (15 diodes on 3 nets) followed.
- A second ECO round runs the same script on the first round's
  extraction, with the DRC report and the report names of its own stage.

On the first round's final extraction no tree pin is over 150 ps at ss
(0 of 4,433, worst 0.147 ns on ``clknet_trunk_1``), with the register clock
pins 2.830 to 3.147 ns from the lane pin. Its sign-off run
(signoff-lane-g6a) failed electrical alone, on one net that the ECO had
not touched::

    fail slew/func/ss_100C_1v60: 3 pins over; worst u_defect_gate/u_cell_region7/GATE 1.51 ns (at most 1.5), ANTENNA_1077/DIODE 1.51 ns (at most 1.5)

The net, ``net870``, is a clock gate enable of 83 pins across the lane,
driven by a buf_16 of the route's repair. The ECO's detailed route gave it
new wire: 652 fF and 1.31 ns on the route's extraction, 702 fF and
1.51 ns on the final one, with the same pins. This is the same effect as
lane-g4's clock leaf above, on a data net. The second round repaired it
(3 nets buffered), sized two balancing clkbuf_2 over 140 ps up to
clkbuf_4 and cut one more clkbuf_16 net (73.1 fF). Its detailed route
(15 nets) and one antenna round (12 diodes on 3 nets) took 90 minutes, and
its sign-off run (signoff-lane-g6b) failed electrical again, on a buffer
that the round itself had added::

    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_grow/load_slew1699/X 287.4 fF (at most 181.3)
    fail slew/func/ss_100C_1v60: 7 pins over; worst u_grow/_09841_/A2 2.38 ns (at most 1.5), u_grow/_05200_/B 2.361 ns (at most 1.5)

``load_slew1699`` is a clkbuf_2 whose net of six loads the round's route
gave a long detour. A third stage (``flow/scd_lane/size.tcl``) now reads
the second round's extraction, replaces each buffer that drives a pin
over its slew or capacitance limit by the smallest buf_N whose limit at ss
is 1.5 times its load, and routes only its two nets again. It made
``load_slew1699`` a buf_6 (7 minutes, no DRC or antenna violation).

.. list-table:: lane-g4 against lane-g6, at ss on the final extraction
   :header-rows: 1

   * - figure
     - lane-g4
     - lane-g6
   * - tree pins over 150 ps
     - 18 of 4,539
     - 0 of 4,435
   * - worst tree pin
     - 0.161 ns
     - 0.144 ns (``clknet_trunk_1``)
   * - register clock pins from the lane pin
     - 3.137 to 3.547 ns
     - 2.832 to 3.175 ns
   * - sign-off setup, hold
     - +0.239 ns, +0.072 ns
     - +0.494 ns, +0.100 ns
   * - sign-off port skew (ss), clock pin slew (tt)
     - 0.271 ns, 100.8 ps
     - 0.170 ns, 84.6 ps
   * - power in the bench workload, cell area
     - 4.614 mW, 172,639 um2
     - 4.487 mW, 173,285 um2

Sign-off of lane-g6 (signoff-lane-g6) gives SIGNOFF PASS with 27 checks.
The ECO rounds now take most of the lane's back end (42, 90 and 7
minutes), because the detailed route of each round starts from thousands
of violations around a few rerouted nets. The figures of the first round
come from ``flow/scd_lane/eco.tcl`` before its report names were taken
from the stage; that change leaves the first round's commands as they
were, so the first round was not run again.


Open
----

- The tree pins within 10 ps of the limit on lane-g6's final extraction:
  ``clknet_trunk_1`` (0.144 ns, a clkinv_16 of six loads at 130 fF) and
  ``mask_clk`` (0.142 ns, the mask store's clock gate). Not tried: a
  budget of about 65 fF for leaf nets alone.
- The ECO's detailed route gives new wire to nets that it does not touch
  (lane-g4's ``clknet_tree_169``, 185 to 366 um; lane-g6's ``net870``, 652
  to 702 fF) and long detours to new ones (``load_slew1697`` of lane-g5,
  ``load_slew1699`` of lane-g6), so the route's extraction does not bound
  the final one. The second round and the sizing stage catch what remains,
  at the cost of 97 minutes; the cause of the wide rerouting is not known.
- The lane's tree takes 2.83 to 3.17 ns of the 6.0 ns, against the plan's
  2.5 ns share, while the core's share is about 2.0 ns at the lane pins.
  The total meets the limit.
- The slew trees triple the lane's clock power (4.49 mW in the lane's
  workload, 1.96 mW with the tool's tree) and add 13,000 um2 of cells to
  each lane.
- The core's level procedures (``flow/scd_core/slew_levels.tcl``) repeat
  the lane's (``flow/scd_lane/slew_tree.tcl``) with block avoidance and
  pairs added. They are not merged, since that changes the lane's tree
  stage and needs the lane and the core rebuilt.
- The tree-stage trials ran at ss alone; the scripts of lane-t1 to lane-t5,
  of core-t0 to core-t6, of lane-s1, lane-s2, lane-c1 and of core-s1 to
  core-s5 are not kept apart from what went into the flow.

Clock gates' nets (lane-g8c)
----------------------------

The flat clock check on core-g37 with lane-g8 put 16 pins over 150 ps at
ss, four in each lane, 0.166 ns at worst. They are the net of one clock
gate, ``u_defect_gate/u_cell_region2`` (sdlclkp_4), which the tree stage's
twins had loaded with three clkbuf_16 (28 fF). The lane's own extraction
gives the same 0.166 ns in a session of the lane alone, so the core's drive
at the lane pin is not the cause, as first read; the lane's ECO had listed
the net as not mended, since it neither sizes nor twins a gate. The sizing
stage now sizes such loads down to clkbuf_8 where their own nets stay
under 140 ps. From ``build/scd_lane/logs/6_5_size.log`` of lane-g8c:

.. code-block:: text

    size: clkbuf_tree_30_twinc4_74 kept as clkbuf_16, its net would reach 0.189 ns
    size: clkbuf_tree_30 kept as clkbuf_16, its net would reach 0.164 ns
    size: clock gate u_edge_gate/u_cell drove edge_clk at 0.150 ns, 0 loads sized down, now 0.150 ns
    size: clock gate u_defect_gate/u_cell_region2 drove defect_clk_region2 at 0.166 ns, 3 loads sized down, now 0.121 ns
    size: clock gate u_edge_gate/u_cell_region6 drove edge_clk_region6 at 0.149 ns, 2 loads sized down, now 0.119 ns

``make clock-tree-check`` on core-g38 with lane-g8c (checks-g38) then reads
0.150 ns at worst at ss (``u_lane3/clkbuf_tree_30/A`` on ``edge_clk``,
0.1497 ns), within the limit with no margin, and 0.065 ns at ff. The net of
``u_edge_gate/u_cell`` stays the lane's weakest; cloning the gate, which
would mend it, changes the netlist that equivalence compares and was not
tried.
