Lane at 50% utilization
=======================

The specification holds the lane at a final utilization of 50% (49 to
51%), and its die at most 381,000 um2. The first full pass had sized the
lane for 40% (lane-g6: 791.2 x 535.84 um, 43.9% final), because outlines
sized for 50% and 45% had not routed (lane route record). Those trials
changed the outline alone. Here we read the congestion of a 50% outline
with the current flow, find what carries the demand, and change that.

Outline
-------

The floorplan now sizes the core area from the final area it expects: the
synthesized and scan cells (127,163 um2) times 1.383, over 0.50. The factor
is what the back end adds. We first took it from lane-g6 (41.6%, taps 6,832,
tree 17,735, repair 18,738, diodes 3,801 and sizing 5,848 um2), which gave a
core of 732.8 x 492.3 um (trials t50a and t50b). At its clock tree stage
t50b held 165,950 um2, 46.0%, and lane-g6 added 9,850 um2 after that stage,
so that outline would have ended at about 48.7%. Smaller outlines carry
fewer taps and a smaller tree, so the factor is now 38.3%, which gives the
outline of run lane-g7. The aspect ratio of 470 to 700 is kept, since the
global route below found the horizontal and vertical demand within 2% of
each other against their capacity.

Baseline: the register walls
----------------------------

Trial t50a ran the flow of commit caf4e51 on the 50% outline through the
clock tree, then global routing. After 30 rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1             51235         43546           84.99%             1 /  1 / 21
    met2             83532         70632           84.56%             1 /  3 / 124
    met3             65136         46854           71.93%             2 /  2 / 128
    met4             41109         28455           69.22%             1 /  4 / 276
    Total           241012        189487           78.62%             5 / 10 / 549
    [INFO GRT-0018] Total wirelength: 1788017 um

The flow's own global route stage ran 100 rounds and stopped with 334
overflows and GRT-0116.

.. figure:: lane_congestion_t50a.png

   Global route usage of t50a by gcell, met1 to met4 from left to right
   (white up to 50% of capacity, yellow 70%, orange 90%, red 100%, dark red
   over). Drawn by ``scripts/picture/congestion_map.tcl`` and
   ``congestion_png.py`` from the probe's database.

The vertical layers, met2 and met4, carry three quarters of the overflow,
and the picture shows why: both are full along five horizontal bands, one
at the middle of each lattice column. We counted the placed cell area in
10 um bands across the lane (``scripts/flow/row_density.tcl`` on t50a's
placement)::

    y    40 um  cells  82.9%  flops  58.1%
    y    50 um  cells  79.9%  flops  69.6%
    y    60 um  cells  28.8%  flops   7.9%
    y    70 um  cells  43.4%  flops   2.9%

The lattice placement put each site's registers in a stack, one per row,
centred on its column. With 56 sites of a column across the lane at a pitch
of 13 um, the stacks joined into a wall of registers about 20 um high and
as wide as the lane, 70% flops and 80% cells, five times over. Every net to
those registers had to enter the wall, and the vertical tracks along it ran
out.

We also split the demand by what the nets connect
(``scripts/flow/net_classes.tcl``): each net is classed by the registers
in its fan-in and fan-out cones, and its guides are counted in gcells,
once in all and once where the gcell is full.

.. list-table::
   :header-rows: 1

   * - class
     - nets (t50a)
     - guide gcells, t50a
     - in full gcells, t50a
     - guide gcells, t50b
     - in full gcells, t50b
   * - lattice, one round (spatial edges, site logic)
     - 3,816
     - 62,689
     - 29,711
     - 54,239
     - 22,296
   * - lattice, two rounds (temporal edges, window shift)
     - 2,991
     - 61,443
     - 26,731
     - 54,670
     - 20,274
   * - lattice, three or more rounds (growth, contact test)
     - 2,815
     - 80,908
     - 38,979
     - 71,301
     - 28,757
   * - merge wave (row multiplexers, scans, row results)
     - 3,758
     - 46,052
     - 21,428
     - 39,383
     - 15,453
   * - control (from the lane's control registers only)
     - 693
     - 48,543
     - 17,760
     - 41,833
     - 13,892
   * - clock
     - 1,228
     - 38,149
     - 14,812
     - 32,142
     - 11,414
   * - ports and scan enable
     - 194
     - 9,090
     - 4,146
     - 9,944
     - 3,917

The lattice's own nets carry 59% of the demand, control distribution 14%,
the merge wave 13% and the clock 11%. No one class stands out, so
the fix is where the demand piles up, not a class of nets.

Change: spread stacks
---------------------

A site's registers now stand one every third row (``stack_rows`` in
``flow/scd_lane/lattice.tcl``), so they span about 57 um of the 98 um
column pitch, and the wave registers the same. The flop density of the
densest band falls from 70% to 40%. Trial t50b, the same outline with this
change, after 30 rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1             51288         40589           79.14%             0 /  0 /  0
    met2             83532         64593           77.33%             0 /  0 /  0
    met3             65136         41968           64.43%             0 /  0 /  0
    met4             41109         27013           65.71%             0 /  0 /  0
    Total           241065        174163           72.25%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1601931 um

.. figure:: lane_congestion_t50b.png

   Global route usage of t50b, drawn the same way.

The router needed no extra rounds (9 s against 3 min 14 s), the wire
length fell by 10.4%, and every class but the ports lost 22 to 28% of its
demand in full gcells. Setup after the clock tree stage was +0.179 ns at ss.

.. list-table::
   :header-rows: 1

   * - trial
     - core (um)
     - overflow after global route
     - wire length (um)
     - note
   * - t50a
     - 732.8 x 492.3
     - 549 after 30 rounds, 334 after 100
     - 1,788,017
     - flow of caf4e51
   * - t50b
     - 732.8 x 492.3
     - 0
     - 1,601,931
     - one register every third row in the lattice stacks

Run lane-g7
-----------

Run lane-g7 took the flow, with the outline derived again (core 724.0 x
486.9 um, die 733.2 x 497.8 um, 364,987 um2 against the specification's
381,000 um2) and the spread stacks, from synthesis through the global
route stage::

    clock tree    setup +0.265 ns at ss, hold +0.065 ns at ff, 47.7% of 352,521 um2
    met1             50154         41960           83.66%             0 /  0 /  0
    met2             82606         68000           82.32%             0 /  0 /  0
    met3             63666         44413           69.76%             0 /  0 /  0
    met4             40683         27989           68.80%             0 /  0 /  0
    Total           237109        182362           76.91%             0 /  0 /  0
    global route  setup +0.125 ns at ss, hold +0.060 ns at ff, 50.2% of 352,521 um2
                  44 nets over the antenna ratio, 17 tree pins over 0.150 ns at ss

Two faults of the global router showed on the way. After the first repair
the route stopped with GRT-0183 (heap underflow during 3D maze routing) on
``clknet_trunk_5``, one of the 8 trunk nets that the tree stage spaces at
twice the pitch. It stopped the same way when the route after repair ran
in full instead of incrementally, with the clock on met2 to met4, and with
the tree's cells fixed; it went through with the spacing rule taken off
(probes at 4 threads). The stage now takes the rule off for global routing
and puts it back before it writes the database, so the detailed router
keeps the spacing. The antenna repair then spent most of the stage's 32
minutes (lane-g6: 6 minutes) in the incremental routes of its second call,
after 1,127 diodes in its first and 101 in its second.

The detailed route (20 router iterations at most, 8 threads) went from
28,824 violations to 45 in 20 iterations and 106 minutes, without reaching
zero, so no antenna round ran::

    [INFO DRT-0199]   Number of violations = 97.
    [INFO DRT-0199]   Number of violations = 90.
    [INFO DRT-0199]   Number of violations = 45.
    drc          45 violations after detailed routing
    antennas     99 nets over the ratio
    utilization  50.2% of 352521 um2 (cells, taps, tree, repair, diodes)

The stage then stopped on an error in its own script (``Ambiguous command
name "e"`` at its last lines) and wrote no database: the script had been
edited while the stage ran, and the tool reads a stage script as it goes.
The last iterations took one to two minutes each, so the flow now allows
40. A route of the same global route with 40 iterations, run from a copy of
the scripts with the antenna rounds at one repair iteration, followed the
same course and reached zero at its 35th iteration (3 hours 10 minutes)::

    45. 45. 45. 8. 6. 6. 6. 6. 6. 3. 3. 2. 2. 2. 1. 1. 0.
    [INFO GRT-0012] Found 214 antenna violations.
    [INFO GRT-0015] Inserted 321 diodes.
    [INFO DRT-0194] Start detail routing.
    [INFO DRT-0199]   Number of violations = 25725.

So the 50% lane routes clean before its antenna rounds. The first antenna
round, with one repair iteration, still made the next route start at
25,725 violations, so one iteration alone does not keep the antenna
repair from rewiring the lane; the run was ended there, unfinished, and
wrote no database.

Not checked
-----------

The trials stopped at global route with the probe's settings (30 rounds,
the flow's layer adjustments) and were not routed in detail. The class
split traces cones through at most 14 cells and counts guides, not the
router's demand units, so its shares are approximate. The other ideas of
the plan (the seven rounds of a site placed together, the contact test
placed as a tree, the outline's shape, the port order and met1's
adjustment) were not tried, since the first change removed the overflow.
