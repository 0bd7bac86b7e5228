Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a failing case that was
worked through by hand, its severity, what we changed, and the test or run
that covers it. Rows D1 to D6 come from a second reading of the plan and are
handled the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The lattice is bipartite, so a cluster growing from one defect never
       grows an edge between two of its own members. With a contact test on
       such edges alone, a lone defect on row 0 never saw its boundary and
       grew until overrun.
     - high
     - The contact test also fires on a site reached from two or more
       neighbours and on a new boundary contact, and the site that grows a
       boundary edge sets its boundary flag.
     - testbench ``decode``: boundary errors on rows 0 and 7 stop after one
       step without overrun
   * - R2
     - A single downward wave writes row ``r`` before it has seen row
       ``r + 1``, so most single bulk errors left one row odd and kept
       growing.
     - high
     - The wave has a down pass and an up pass (15 cycles), the decode
       budget is four steps of 16 cycles, and the lane loads its round
       straight from the ingest register to keep the latency at 70 cycles.
     - testbench ``decode`` (all 81 single data errors), ``latency``
   * - R3
     - The carry of a measurement error stayed in the peeler, so the next
       window still held the consumed defect alone and grew it to overrun.
     - high
     - Pushes follow a local rule on the oldest two rounds, applied by the
       lane to its next window and by the peeler to its carry.
     - testbench ``decode``: a measurement error gives no correction and no
       overrun in either window
   * - R4
     - From round ``t`` alone the peeler cannot tell a boundary data error
       at a row-0 site from a measurement error at the same site.
     - medium
     - The push rule reads the next round's defects, and the peel order is
       fixed.
     - testbench ``decode``: both cases exact
   * - R5
     - Reset synchronizers were scan flops without a bypass, so every 0
       shifted through one reset its domain.
     - high
     - In test mode the reset wrapper passes the reset pin through, and the
       shift mode holds both resets at 1.
     - scan shift simulation through all 20 chains; ``signoff`` crossings in
       mode ``shift``
   * - R6
     - A BIST start during traffic replaced ingest writes and sent
       corrections with valid tags. The BIST select path was timed only at
       40 ns.
     - medium
     - A start is accepted only with every lane disabled and the datapath
       empty, else refused. ``syn_ready`` and ``cor_valid`` stay low during
       the run, the state is cleared at its end, and the BIST select is free
       in ``func``.
     - testbench ``bist``; ``func`` timing
   * - R7
     - After ``rst_n`` alone the core reloaded its settings or not depending
       on the toggle's level. After ``presetn`` alone the core kept old
       settings.
     - medium
     - After every ``rst_n`` release the core loads the settings once, a
       ``presetn`` release flips the toggle once, and the BIST handshake is
       cleared by either reset.
     - testbench reset runs, after one and after two earlier updates
   * - R8
     - A disabled lane's slots were never freed, and the shared
       ``syn_ready`` then stalled all four lanes.
     - medium
     - Beats for a disabled lane are accepted and dropped; disabling drops
       the lane's state after its packet in flight; enabling starts a fresh
       window.
     - testbench ``lanes``: lane 3 disabled under backpressure
   * - R9
     - Two 512x32 macros stacked in 834 um left 0.92 um between faces that
       carry 35 and 72 pins, and the read data could not reach a spine 143
       to 540 um away.
     - high
     - Lower macro N, upper FS, read faces across a middle channel of at
       least 60 um that holds the capture registers, 40 um port-0 channels,
       15 um on the side faces.
     - floorplan check in CI; global route without overflow
   * - R10
     - The mask-store column had 40 um shared channels for 148 pins and no
       path for the ``cor_`` pins to the east edge.
     - high
     - Shared write channels of at least 60 um, 40 um end channels, the
       peeler in the middle read channel and the ``cor_`` pins through it.
     - floorplan check in CI; global route without overflow
   * - R11
     - Lane chains of 650 flops and core chains of 500 differ by 23%, so
       balance across all 20 chains would need padding.
     - medium
     - Balance is judged among each level's own four chains.
     - chain check in CI and after stitching
   * - R12
     - A 700 x 390 um lane is at 50% only before taps, clock tree and
       repair, which add 7 to 10 points.
     - medium
     - The lane outline is sized from the trial layout. The routed trials
       then set it for 40% final utilization, since outlines sized for 50%
       and 45% overflowed in global routing.
     - utilization script on the final lane layout
   * - R13
     - No cell meets the SRAM address and mask pins' 0.04 ns slew limit at
       the slow corner.
     - medium
     - A buffer after each BIST mux, a run-time Liberty without the limit for
       the flow, a max transition in the SDC, and the pins listed as macro
       pins with that reason.
     - ``signoff`` electrical and sdc at the core level
   * - D1
     - The peeler moved defects only downwards. With errors on a row-0
       boundary qubit and on the edge from that site to row 1, only the
       row-1 site is a defect, and a down sweep sent it away from the
       boundary, leaving two wrong flips and an unresolved defect.
     - high
     - The peeler makes a down sweep and then an up sweep, so a defect
       stranded at the bottom of its cluster returns upwards and leaves
       through the boundary.
     - model test and testbench ``decode``: the two-error chain toward the
       top boundary
   * - D2
     - A data error whose second check is misread in the same round gives
       defects at site A in round ``t`` and site B in round ``t + 1``. The
       push rule needs a defect at the same site, so A is left unresolved
       and B decodes alone in the next window.
     - high
     - Not fixed. A wider push rule needs the peel result in the lane
       before the next window, which does not fit the latency budget. It is
       listed as a known limitation in the specification.
     - model test shows the case and its outcome; listed as open
   * - D3
     - The header carried the unresolved count, which is known only after
       the whole sweep, so either the header was late or its count was
       wrong.
     - medium
     - The header carries only what is known when the mask is taken, and
       the unresolved count moved to the last data beat.
     - testbench ``latency`` with a window that has a contact in all four
       growth steps
   * - D4
     - ``syn_ready`` and ``cor_ready`` had no budget, so each block could
       sign off while the path between them took more than a cycle.
     - medium
     - ``syn_ready`` is constrained as an output with 6.0 ns and
       ``cor_ready`` as an input with 5.3 ns, stated in the interface
       document and the constraints.
     - ``signoff`` sdc and slack in ``func`` and ``bist``
   * - D5
     - Clock insertion had a maximum only. Port timing assumed that the
       neighbours' registers are clocked with ours, while each tree may
       settle anywhere below 6.0 ns.
     - medium
     - Every ``syn_`` and ``cor_`` delay includes the 0.8 ns skew limit in
       both directions, and neighbours must stay within 0.8 ns of the
       core's arrival.
     - ``signoff`` slack with the widened port delays
   * - D6
     - Scan capture (``scan_en`` = 0 with ``test_mode`` = 1) was timed in no
       mode, so a same-clock path into a synchronizer could miss hold.
     - medium
     - The ``shift`` mode leaves ``scan_en`` free, so shift and capture are
       both timed at 40 ns.
     - ``signoff`` slack in ``shift``

Review of the later changes
---------------------------

The plan changed after the first review: the lane outline sized for 40%, the
260 um spine, the 80 um write channels, the core outline that follows and
the four region trees of the core's clock. The specification the reviewers
read also proposed repeater rows in the lane channels, which a trial run
did not keep (run records, repeater rows in the lane channels). Two reviewers who had no part in the
plan read only the requirements and the specification, one for the
floorplan and one for clocking and test, and worked each case in numbers.
Rows L1 to L8 are the floorplan findings, L9 to L17 those on clocking and
test.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The lane is sized for a final utilization of 40%, while the
       requirements give 50%. An outline of 625.6 x 525.0 um would hold the
       cells at 50%.
     - high
     - The 50% is a target (49 to 51% final), and the outline it gives is
       a limit on die area at both levels. The lane is now sized for a
       final 50% from the measured growth of the back end (733.2 x
       497.8 um). The 50% outline had overflowed because the lattice
       registers stood in five walls, 70% flops, across the lane. Spread
       to one register every third row, the same outline routes with no
       overflow (t50b, the lane at 50% record).
     - ``make utilization-check`` on the final lane; the lane at 50%
       record
   * - L2
     - The column table gave each SRAM column 15 um of side clearance on
       both sides, and the core width left them out, so a column placed at
       the table's width would end 30 um outside the core.
     - medium
     - The side clearances lie inside the ingest strip, the load channel,
       the spine and the 20 um east strip, which the table now says. The
       core width is unchanged.
     - CI floorplan script (side faces at least 15 um clear)
   * - L3
     - The three lane channels hold 44 met3 tracks each, 132 in all, for
       about 180 crossing nets, and the plan gave no layer budget.
     - medium
     - The specification now gives the channels' budget on met1 and met3
       and the global route's reserve on each. The nets route, but about 60
       of them miss the slew limit at ss, which stays open.
     - global route of the core with no overflow; ``signoff`` electrical
   * - L4
     - The peeler, with at least 446 flops and 165 input nets, does not fit
       in the 60 um middle read channel of the mask store.
     - medium
     - The peeler is placed in the spine beside the channel (9,482 of its
       11,227 cells on core-g6). The channel holds the capture registers
       and the path of the ``cor_`` pins, which the specification now says.
     - core placement
   * - L5
     - The round-buffer column's height was derived with a stray 15 um
       term.
     - low
     - Corrected to 973.08 um.
     - none needed
   * - L6
     - The lane channels sit at the 30 um limit with no placement grid
       stated.
     - low
     - The lane pitch is rounded down to the met3 pitch, which gives
       29.92 um, now stated.
     - ``make utilization-check`` (channel widths)
   * - L7
     - The IR-drop split names no base voltage, and 7.2 mW for each SRAM is
       4.5 mA at 1.60 V rather than 4 mA.
     - low
     - The analysis takes the SRAM load as 7.2 mW, which is 4 mA at 1.8 V
       and more current at lower supplies, so it is pessimistic. The
       specification now says so.
     - ``signoff`` power grid and IR drop
   * - L8
     - The commit register was placed both in the spine and in the write
       channels.
     - low
     - The specification now says where it is: 95 of its 128 bits in the
       spine and the rest in the mask-store channels on core-g6.
     - none needed
   * - L9
     - With the 3.5 and 2.5 ns split the lanes' flops reach 6.0 ns before
       the 5% late derate and 6.3 ns after it.
     - medium
     - The limit is held on the late, derated arrival at ss, which the
       specification now states. The project's check measured 5.781 ns on
       core-g6.
     - ``make clock-tree-check``
   * - L10
     - Lanes and core flops share only the pin buffer, so the derate alone
       puts about 0.56 ns between a late launch and an early capture.
     - medium
     - Skew is the spread of the late, derated arrivals at ss over every
       flop and macro clock pin, now stated. The derate between launch and
       capture is in the setup and hold checks, which pass in every mode.
       The tree stage balanced the lanes on their view's arcs, which carry
       no derate, so skew read 0.802 ns on core-g6; it now takes those arcs
       with the 5% late derate, and skew reads 0.682 ns on core-g24.
     - ``make clock-tree-check``, ``signoff`` slack
   * - L11
     - An SRAM clock branch that gains stages could pass the target, which
       is the insertion limit.
     - medium
     - A branch gains stages only while it is earlier than the target, so
       it ends within half a stage below it. The wording is corrected.
     - ``make clock-tree-check`` (SRAM clock pins)
   * - L12
     - The plan did not say how the neighbours' insertion enters the port
       delays.
     - medium
     - The interface document states it: every budget counts from the mean
       clock arrival at the core's registers, with the 0.8 ns skew limit
       added both ways.
     - ``signoff`` slack and port skew
   * - L13
     - The SRAMs have a typical view only. Timed at ss with 10% derate, the
       half-cycle read path can pass sign-off and miss on silicon if the
       macro slows down as much as the cells do.
     - medium
     - Not fixed: the kit gives no other view. Every figure on these
       paths and the SRAM power is marked as an estimate in the README,
       the specification and the run records. On core-g36 the worst read
       capture path has +2.806 ns of setup slack at ss with the 10% SRAM
       derate, and would fail only if the macro took about 3.2 ns from
       clock to read data against 0.36 ns in its typical view.
     - ``signoff`` slack with the 10% SRAM derate; listed as open
   * - L14
     - The settings load after ``rst_n`` release is not qualified by a
       synchronized toggle, so a write in the same cycle can leave a mixed
       word.
     - medium
     - The RTL already waits two cycles for the toggle synchronizer and
       takes the toggle's sample with the load, so a write in flight gives
       a second load. The specification now says so.
     - testbench reset runs
   * - L15
     - The plan gives no budget for the lane's ports.
     - low
     - The specification now gives the lane's budgets, which its
       constraints use.
     - ``signoff`` at the lane level; flat timing
   * - L16
     - The plan gives no minimum reset length and no outcome for a reset
       during a BIST handshake.
     - low
     - The interface document gives both.
     - testbench reset runs
   * - L17
     - Port 0 read data had no capture registers in the plan.
     - low
     - Each SRAM wrapper captures port 0 read data for the BIST (192
       registers in all), now stated.
     - BIST run in the testbench

Review of the clock and scan changes
------------------------------------

Three later changes went to a third reviewer with the requirements and the
specification's clock tree, scan and floorplan sections: a region tree for
each gap between stacked SRAMs, the ``clk`` pin under the lane feed, and
chains stitched after the timing-driven placement with their ends kept on
``clk``. Rows L18 to L21 are the findings. The reviewer also suggested
checking the skew inside each gap tree, since each is fed from one end. On
sign-off's extraction of core-g32 at ss, each gap tree spreads its flops
over 0.013 to 0.175 ns and each quarter's over 0.144 to 0.404 ns, and the
flat clock check reads 0.721 ns over every sink.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L18
     - Read as written, only two of the four gaps hold read capture
       registers, so the trees of the two write channels would serve about
       33 commit bits for two 2 mm trunks.
     - low
     - The write channels also hold the port 0 read data registers of the
       macro that faces them (32 and 34 flops on core-g32, with 47 and 72
       in the two read channels). The specification now names the ports.
     - run core-g32, tree stage log
   * - L19
     - The scan notes count latches where a chain passes into another
       branch, not where it comes back, and a chain that enters the
       ``pclk`` branch must leave it, since no core chain ends there.
     - low
     - The stitch puts a latch at every change of branch in either
       direction, and the notes now say so.
     - chain trace of ``scan-sim``, which fails on a change without a latch
   * - L20
     - A synchronizer's first stage moved after the stitch could take its
       latch with it and leave a change of branch without one.
     - low
     - The chain trace runs on the final database, after the move, and
       fails on any change of branch without a latch clocked by the
       launching branch.
     - ``scan-sim`` trace and its two failing cases in ``scan-sim-test``
   * - L21
     - Across all 20 chains the balance is 16% (614 against 529), and the
       plan reads the 10% per level without saying why.
     - low
     - The requirements stitch each partition as its own four chains and
       the top as four. The core's 2,453 flops need at least 614 a chain,
       and a lane's 2,117 allow at most 530, so the balance holds within
       each level's own four. The scan notes now say so.
     - ``check-floorplan`` chain balance

Review of the slew trees
------------------------

The clock trees built for 150 ps of slew at ss (lane-g4, core-g34) went to a
fourth reviewer with the requirements, the specification's clock tree and
floorplan sections, the tree scripts and the clock slew record. The
reviewer read the flat check and flat timing logs of core-g34 and the ss
Liberty, and ran no flow. Rows L22 to L25 are the findings. L22 and L24
are fixed in lane-g6 and core-g36, L23 by the changed split of the
insertion, and L25 has no fix. The
reviewer found no fault in the insertion and skew in every mode, the core's
port budgets and port skew, hold at ff between the core and the lanes, the
duty cycle through clkbuf_16 stages and inverter pairs, the gate copies'
enable timing, or the core's lockup latches.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L22
     - A clkbuf_16 reaches 150 ps at ss at about 78 fF, and the lane builds
       its nets to 75 fF on the estimate, while routed nets came out up to
       1.25 times the estimate. Four nets of lane-g4 at 81 to 88 fF read
       0.152 to 0.161 ns, 72 pins in the flat check, and two of them have
       three loads, which the twin rule (four loads or more) skips.
     - high
     - Fixed in lane-g6 (the clock slew record, "Trunk pairs and load
       cuts" and "Inverter pairs on leaves and a second ECO round"): a
       trunk of inverter pairs to 100 fF, the best cut of the loads for
       nets of any size in the tree stage and in the ECO on the extraction,
       smaller clock buffers sized up, and an inverter pair in place of a
       leaf's clkbuf_16 where no cut serves (``clknet_tree_441``, whose
       route is 1.76 times its spanning tree). No tree pin of the lane is
       over 150 ps at ss on its final extraction (worst 0.144 ns), and the
       lane signs off. The earlier trials lane-g5 and lane-g5b left 6 and
       4 pins over and did not sign off.
     - ``make clock-tree-check``, ``make flat-timing``
   * - L23
     - The plan splits the insertion as 3.5 ns to a lane's clock pin and
       2.5 ns inside it. The lane takes up to 3.547 ns, so a core built to
       its own share would reach 7.05 ns. The total is 5.441 ns only
       because the core reaches the lane pins in about 2.0 ns, and neither
       level checks its share.
     - medium
     - Fixed: the plan now splits the insertion as up to 2.5 ns to a
       lane's clock pin and up to 3.5 ns inside the lane, and
       ``make clock-tree-check`` measures both parts and the total at ss
       and ff in every mode (core-g36 at ss: 1.811 to 1.910 ns to the lane
       pins, 3.142 ns inside, 5.052 ns in all).
     - ``make clock-tree-check`` with the arrival at each lane pin
   * - L24
     - By the reviewer's reading of the flat setup report, the core's path
       from ``u_commit/lane_idle[0]_reg`` reaches lane 0's input 8.5 ns
       after lane 0's latest register clock, through 29 repeaters, more
       than the core's side of the lane's input budget. Flat timing passes
       only because the lane uses little of its own side.
     - medium
     - Fixed in core-g36 (the lane load path record): the register that
       each lane's ``rnd_ready`` sets is placed on the gate that drives its
       ``rnd_valid``, and the placement's buf_6 chain on that net is
       replaced by a buf_16 every 300 um. Lane 0's ``rnd_valid`` now
       arrives at 10.16 ns (13.76 ns on core-g35b), about 5.1 ns after the
       lane's latest register clock, and flat setup in func passes at
       +0.270 ns on lane-g6's earlier registers. Before the fix, read on
       core-g34's flat setup report (func, ss): the
       data leaves ``u_commit/lane_idle[0]_reg/Q`` at 6.31 ns, passes
       ``u_commit``'s gates and 29 buf_6 and buf_12 repeaters (7.92 to
       13.95 ns) and reaches ``u_lane0/input46`` (``rnd_valid``) at
       14.18 ns, about 8.7 ns after lane 0's latest register clock
       (5.44 ns), where the lane's budget allows 6.0 ns from its mean
       clock arrival; the lane's own path takes 2.93 ns of its 6.9 ns.
       With the trial lane tree of run lane-g5b, whose registers come
       0.3 to 0.4 ns earlier, this path fails flat setup by 0.274 ns
       (core-g35b). A core check of each lane input against the lane's
       budget was proposed and is not written.
     - ``make flat-timing``
   * - L25
     - A lane chain passes between gate copies and free-running trees with
       no lockup latch. The flat design's worst hold path in every mode is
       such a step, ``u_lane3/g_row[3].boundary_q[33]_reg`` to
       ``u_lane3/round_q[33]_reg/SCD``, with 0.20 ns of skew after
       pessimism removal and +0.072 ns of slack at ff.
     - low
     - None. The plan asks for lockup latches at the core, and the lanes'
       steps are timed as ordinary hold paths in the shift mode, which
       passes at both levels and in flat timing.
     - ``make flat-timing`` shift at ff; ``make scan-sim``

Review of the 50% lane, the 60 um strip and the insertion split
---------------------------------------------------------------

After the first full pass the plan changed in three places: the lane is
sized for a final utilization of 50% (was 40%) with its lattice registers
one every third row, the core is floorplanned around the smaller lane stack
with a 60 um south strip (was 160 um), and the clock insertion is split as
up to 2.5 ns to a lane's clock pin and up to 3.5 ns inside the lane (was 3.5
and 2.5 ns). The review, made apart from the work on these changes, read the
requirements, the specification's floorplan, clock tree and sizes sections,
the lane port budget document, the lane at 50% record, the run table rows of
t50a, t50b, core-t60 and clock-split-g36, the floorplan, lattice, settings
and tree scripts of both levels, and the logs and stage reports of those
runs, of core-g36 and lane-g6, and of lane-g7 through its global route
stage. It probed copies of the global route databases of core-t60 and
core-g36 in OpenROAD for the south strip's pins, cells and route guides and
for the distance from every lane pin to the core gate at its other end. It
ran no flow stage and no timing. No routed lane-g7 and no routed core on the
new floorplan existed, so flat timing, the lane budgets in time and IR drop
were not recomputed, and hold across the boundary is only estimated. Rows
L26 to L32 are the findings. The documents were corrected for L30 to L32,
and the fixes of the others are proposed.

No fault was found in the following:

- die areas: lane-g7's die is 733.24 x 497.76 um (364,977 um2 against
  381,000 um2, aspect 1.47). The core around it comes to 2,436.16 x
  2,162.40 um by the floorplan script's arithmetic (5,267,953 um2 against
  5,650,000 um2, aspect 1.13), and core-t60, on t50b's larger lane, is
  2,444.90 x 2,184.16 um (5,340,085 um2);
- pins: the lane's 54 west and 135 east pins on faces of 497.76 um, the
  core's 127 south pins (23 of them under the lane stack on core-t60) and
  its 44 ``cor_`` pins in a span of 64.8 um;
- the 60 um strip on core-t60: the ``clk`` pin's clkbuf_16 stands 24.7 um
  from the pin, the lane feed starts beside it in the load channel, and the
  farthest first cell of a south pin is 258 um away (``scan_in[4]``, in the
  load channel);
- routing: lane-g7's global route has no overflow, with 83.7, 82.3, 69.8
  and 68.8% of met1 to met4 used (t50b 79.1, 77.3, 64.4 and 65.7%), and
  core-t60's has none at 16, 23, 8, 16 and 3% of met1 to met5;
- the lane channels: on core-t60's global route 59, 39 and 37 nets cross
  the middle of the stack in them (65, 59 and 6 on core-g36), against
  about 105 tracks in each;
- lane port distances on core-t60: every lane input other than the test
  pins lies within the budget derivation's 1,700 um of the core gate that
  drives it (lane 0: ``rst_n`` 1,695 um, ``msk_ready`` 1,676 um,
  ``cfg_max_steps`` 1,540 um, where core-g36 had ``msk_ready`` at
  2,070 um), and every output within 2,000 um of its load (lane 0's
  ``scan_out`` at 1,881 um). The test pins stay outside the derivation, as
  the lane port budget document records (``scan_in`` 2,174 um and
  ``scan_en`` 2,447 um from their ports);
- the split at ff: core-g36 reaches the lane pins in 0.760 ns and its lanes
  take 1.175 ns inside, and lane-g7 reads 1.344 ns after its global route,
  far under 2.5 and 3.5 ns;
- hold across the boundary, estimated from stage figures only: lane-g7's
  tree reads 1.082 to 1.344 ns at ff after its global route, about 0.105 ns
  later than lane-g6's 0.978 to 1.237 ns at the same stage. Paths from core
  registers gain about as much on the core's side, because the core's flops
  are balanced to the lanes'. The lanes' test inputs come straight from
  core ports, so their hold margin at ff under the lane budget check's rule
  (+0.157 ns on core-g36) would fall to about +0.05 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L26
     - The split bounds only the lanes' flops (2.5 + 3.5 = 6.0 ns). The
       core's own flops and the SRAM clock pins are balanced to the lanes'
       flops but belong to neither share, and the tree stage puts them
       above the latest lane flop: by 0.148 ns on core-g36's global route
       (5.326 against 5.178 ns) and by 0.427 ns on core-t60's. core-t60
       meets both shares (2.253 ns to a lane pin, 3.500 ns inside) and
       reads 6.180 ns at its core flops and 6.128 ns at its SRAM clock pins
       at ss, over the limit of 6.0 ns. A core at its 2.5 ns with a lane at
       its 3.5 ns misses the limit by that margin.
     - medium
     - The total stays held by the insertion item of ``make
       clock-tree-check``, which core-t60's figure would fail. Proposed:
       split the 6.0 ns as up to 2.2 ns to a lane's clock pin, up to 3.5 ns
       inside the lane and up to 0.3 ns by which a core flop or SRAM clock
       pin may follow the latest lane flop, and have ``make
       clock-tree-check`` measure the third part. core-g36 reached the lane
       pins in 1.91 ns.
     - ``make clock-tree-check`` at ss in every mode; the tree and global
       route stage reports of the next core run
   * - L27
     - Views of the placed lane stand for its tree with one clock latency,
       early and late alike, which commit 2269b25 raised to the new share
       (3.5 ns at ss and 1.4 ns at ff, from 2.5 and 1.0 ns). lane-g7's
       tree stage spans 2.80 to 3.31 ns at ss and 1.01 to 1.24 ns at ff.
       On these views a path from the core into a lane is read up to
       0.70 ns optimistic for setup at ss, a path from a lane into the core
       up to 0.39 ns optimistic for hold at ff, and the core's tree is
       balanced to a lane at 3.5 ns, which puts core-t60's sinks at up to
       6.180 ns and its setup at -0.558 ns into ``u_ingest``. With the
       earlier 2.5 ns, paths from a lane were read up to 0.64 ns optimistic
       for setup against lane-g6 (3.14 ns), so no single value serves.
     - low
     - The placed views now carry the latest arrival of the last routed
       lane's tree (3.1 ns at ss, 1.8 at tt, 1.2 at ff, from lane-g6 in
       core-g36's flat check) in place of the share. Proposed: an early and
       a late latency in those views, the core's tree balanced on their
       mean, and insertion and hold figures of runs on placed views marked
       as estimates in the run table.
     - a ``make views-test`` case that fails when a placed view's early
       and late clock arcs are equal; the tree stage report of the next
       core trial on placed views
   * - L28
     - The lane outline takes the back end's growth as 38.3% and expects
       49.9% final, on the ground that a smaller outline carries fewer taps
       and a smaller tree. At its tree stage lane-g7 holds 168,091 um2
       (47.7% of 352,521 um2), 2,179 um2 more than t50b on a larger
       outline: taps -179 um2, tree +794 um2, repair +1,128 um2. After its
       global route it holds 176,810 um2 (50.2%), and with the 1,232 um2
       that lane-g6 added after that stage it ends near 178,040 um2, which
       is 50.5% and 40.0% of growth. That is in the band, but 0.5 points
       (about 1,750 um2) below its top, while lane-g7 leaves 44 nets over
       the antenna ratio after its global route where lane-g6 left 9.
     - low
     - None yet, since the projection is in the band. Proposed: the
       derivation names lane-g7's own growth once it is routed, and an
       outline that ends over 51% grows by the excess area (about 1% on
       each side for one point).
     - ``make utilization-check`` on the final lane-g7
   * - L29
     - The split gives the lane 3.5 ns because lane-g6's tree took 3.14 ns.
       The lane at 50% has a deeper tree (1,111 tree cells against 1,015):
       lane-g7 reads 2.797 to 3.310 ns at ss at its tree stage and 2.981 to
       3.693 ns after its global route, where lane-g6 read 2.562 to 3.140
       and 2.677 to 3.338 ns. lane-g6's global route figure was 0.196 ns
       above its flat check (3.142 ns), so lane-g7 should end near 3.48 to
       3.50 ns, with no margin in its share. Its global route figure is
       over the share by 0.193 ns.
     - medium
     - None yet, since the final figure is not known. Proposed: read
       lane-g7's part in the flat check of the first core built on it. If
       it is over 3.5 ns, the lane's tree must lose depth, because the core
       can give up no more than about 0.3 ns (1.91 ns on core-g36 against
       2.2 ns in the split of L26).
     - ``make clock-tree-check`` on the first core built on lane-g7
   * - L30
     - The specification cuts the south strip to what the pins need,
       because on core-g36 no net ran under the lane stack through it. The
       strip also holds the clock root. On core-t60, 23 tree cells
       (the root, the region root and its fanouts, the trunk heads and the
       lane feed's head) stand beside the ``clk`` pin at x = 900 to 936 um,
       and the trunks of the four east region trees (east-south, east-north,
       gap a and gap d) run under the lane stack in the strip, with
       inverter pairs at x = 1,301 to 1,323 um and 1,680 to 1,686 um. On
       core-g36's global route the same four trunks and 22 signal nets have
       more than 200 um of guides under the stack in the strip, and
       core-t60 keeps the trunks and 5 signal nets there. core-t60 routes
       without overflow, but the strip's height is derived from the pins
       alone.
     - low
     - Fixed in the specification: the strip's contents list the clock
       root, the lane feed's head and the four east trunks, and its height
       rests on them and on core-t60's global route.
     - global route of the core without overflow; ``make
       clock-tree-check`` (slew on the trunks)
   * - L31
     - The specification gives the lane as 497.8 um high and the channels
       as 29.88 um (4 x 497.8 + 3 x 29.88). lane-g7's floorplan gives
       497.76 um (179 rows and a margin of two rows on each side), and the
       lane pitch rounded down to the met3 pitch is 527.68 um, so every
       channel is 29.92 um, which ``make utilization-check`` reads on
       core-g36 and the floorplan log of core-t60 prints.
     - low
     - Fixed in the specification: 497.76 um, 29.92 um channels, a stack
       of 2,080.80 um.
     - ``make utilization-check`` (channel widths)
   * - L32
     - The lane port budget document has the lane's settings, reset, clock
       and test pins arrive through the lane channels from the south strip.
       The lane's floorplan puts them on its west face, and on core-t60
       they come up the load channel: ``rst_n`` from ``u_reset_core`` at
       (840, 128 um) and ``cfg_max_steps`` from ``u_control`` at (804,
       299 um), 1,695 and 1,540 um from lane 0's pins. The input
       derivation's 1,700 um holds on that path with 5 um to spare.
     - low
     - Fixed in the lane port budget document: the path up the load
       channel, with lane 0's ``rst_n`` as the longest case of the 1,700 um.
     - ``make lane-budget-check`` on the next routed core
