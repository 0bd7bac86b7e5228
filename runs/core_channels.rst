Repeater rows in the lane channels
==================================

This record covers a trial of the core flow, runs core-g11 to core-g17, that
was not kept, and the second attempt that the flow now follows (core-g18
on). signoff-core-g6 left the core open on one class, electrical: 318 pins
over the 0.5 ns slew limit at ss. Almost all of them sat on nets that cross the
lane stack, from the round-buffer column and the load channel to the
peeler, the commit logic and the mask store::

    ANTENNA_1240/DIODE                      0.500000    1.571206   -1.071206 (VIOLATED)
    u_peeler/_5104_/B1                      0.500000    1.570661   -1.070661 (VIOLATED)
    u_peeler/_4878_/B1                      0.500000    1.349428   -0.849428 (VIOLATED)

Cause
-----

We read the 70 nets that hold the violating pins on core-g6's final
database. About 60 of them cross the stack, each driven by a buf_12 or
buf_16 that repair had put over a lane and legalization had moved to the
stack's west edge, because the channels between the lanes had no rows. From there one wire ran
about 830 um across the stack to a single load. u_peeler/net5304 had
2,421 um of wire for an 882 um span (met1 1,037, met2 1,017, met4 217,
met3 150 um), since the router took it north through the channel between
lanes 0 and 1 and back south in the spine, and 11 diodes; its extracted
load was 424 fF. The ECO's long-net step could not split such nets, since no
row lay on the way.

Trial
-----

- Floorplan: the two rows along the middle of each channel between two
  lanes were kept, under a soft blockage, so the placer's cells stayed out
  and repair buffers and the ECO's repeaters could be legalized there. The
  channels stayed 29.92 um wide. The power grid reached them through the
  met4 straps that pdngen then drew across the channels (``PSM-0040`` on
  both nets).
- ECO: where no row lay on the straight path of a long net, its buffer went
  on the nearest row within 300 um of the halfway point, which over the
  stack is a channel row.

On core-g11 placement put 309 buffers in the channel rows. Global route then
ended with 352 overflows after 100 rounds (``GRT-0116``), mostly at the
ends of the channel between lanes 2 and 3, where met1 lost tracks to the
rows' rails and the buffers' pin access. Holding the channels' met1 and
met3 at a reserve of 0.1 by region adjustment lowered their capacity
instead (region adjustments add to the layer's own), and so did the same for
met5 over the stack. With met1 and met3 at the stock 0.2 everywhere, the
same tree routed after 11 rounds (trial on core-g11's tree), and core-g12
and core-g13 routed with it.

Clock trunk
-----------

On core-g12 the core's flops on the east_north tree were the latest sinks,
up to 6.205 ns at ss on the route's extraction. The tree builder's own net
repair had put six buf_12 on the wire from that tree's head to its first
buffer, along the straight line over the lanes, and legalization had moved
them into the channel rows. The trunk step then saw a short wire and drew
one stage. From core-g13 on the clock tree stage took such buffers off
before it drew the trunk, which then followed the stack's east edge in six
clkbuf_16 stages.

Branches on the extracted clock
-------------------------------

The lanes' view gives their clock insertion without the 5% late derate,
which the core's own arrivals carry, so the trial's tree stage took the
view's arcs with that derate. Even so, the region trees came out 0.2 to
0.4 ns later on the extraction than at the tree stage. The trial's ECO moved
each region's branch by whole clkbuf_2 stages at its head, on the extracted
arrivals at ss, so that the spread over every sink is least and none passes
5.95 ns. On core-g13::

    eco: branch west_south 5.163 to 5.587 ns at ss
    eco: branch east_south 5.482 to 6.032 ns at ss
    eco: branch west_north 5.223 to 5.977 ns at ss
    eco: branch east_north 5.620 to 5.918 ns at ss
    eco: branch fixed      5.323 to 5.833 ns at ss
    eco: branch moves west_south 0 west_north -1 east_south -2 east_north -2, spread 0.869 to 0.817 ns, latest 5.833 ns (predicted)

The west_north tree alone spreads over 0.754 ns, which bounds what moving
whole branches can give.

Sign-off of core-g13
--------------------

signoff-core-g13 no longer shows a net that crosses the lane stack among the
slew violators, but it failed where core-g6 had passed::

    FAIL  crossings    10 of 12 items passed
        fail reset/rst_n: rst_n to u_reset_core_apb.stage1_reg: stage 1 of 2 (u_reset_core_apb.stage1_reg) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_1_4, u_reset_core_apb.stage2_reg
    OPEN  electrical   19 of 28 items passed
        fail slew/func/ss_100C_1v60: 307 pins over; worst u_mask_store/u_bank0/u_sram/din0[3] 1.062 ns (at most 0.5)
    FAIL  slack        63 of 66 items passed
        fail hold/func/ff_n40C_1v95: -0.05551 ns (at least 0), syn_lane[0] to u_ingest/syn_ready_reg/D; 18 of 5418 endpoints miss
    FAIL  clocks       18 of 21 items passed
        fail slew/func/tt_025C_1v80: 172.25 ps (at most 150), u_mask_store/u_bank2/rdata0_q[26]_reg/CLK; 2 of 2461 pins over

The causes, and what the next runs changed:

- Crossings: a chain passed from a reset synchronizer's first stage
  straight to a lockup latch. From core-g16 on, each such first stage was
  taken out of the chain where it stood and put in front of its second
  stage, after the timing-driven placement.
- Hold: the port budgets count from the register nearest the mean clock
  arrival, and the ECO's branch moves changed which register that is after
  its hold repair had used the old one. The ECO of core-g16 set the port
  budgets again after the moves.
- Electrical: 235 of the 307 pins are antenna diodes. Five nets into the
  data pins of the lowest mask-store macro run 876 um round it, since
  placement put their gates below it, and its pins face up, with up to 68
  diodes. The region trees' upper nets read 0.55 to 0.61 ns, and a delay
  cell of drive 1 that the ECO added for hold read 0.59 ns. The long-net
  step had also split one peeler net ten times over, each half again. The
  ECO of core-g16 split a clkbuf_16 net that missed the limit between the
  driver and a twin on the same input, left nets that it had made alone,
  and added hold buffers of drive 2 and more.
- Clocks: two flops that the tree stage had moved to a leaf 198 um away.
  The twin step of core-g16 also split a leaf whose flops saw more than
  0.24 ns at ss.

core-g14 also put each gate that drives an SRAM data pin in front of its
pin, and moved each synchronizer's first stage in front of its second stage
when the chains were stitched. Global route then failed with 68 overflows
after 100 rounds, in the spine beside the lowest mask-store macro.
core-g15, without the gate placement, failed at the same place with 84. The
chain order at stitching feeds the timing-driven placement, so the new order
had moved the whole placement, and that spine cell, which needed 11 to 15
extra rounds on core-g12 and core-g13, overflowed. The chain is therefore
mended after the timing-driven placement, which then stays as core-g13's,
and the gate placement was not tried again, so those five nets stay open.

core-g16
--------

core-g16 kept core-g13's placement and mended the synchronizer hops after
it: the reset synchronizer check passed, and global route needed 15 extra
rounds as before. Its ECO failed in other ways::

    eco: branch moves west_south 0 west_north -1 east_south -1 east_north -2, spread 0.859 to 0.793 ns, latest 5.834 ns (predicted)
    [ERROR DRT-1231] Pin u_regs/status_copy\[169\]_reg/RESET_B does not have access point
    drc          492 violations after detailed routing
    antennas     30 nets over the ratio

    FAIL  slack   fail setup/func/ss_100C_1v60: -0.70733 ns (at least 0), syn_lane[0] to u_ingest/order_error[3]_reg/D
    FAIL  clocks  fail port_skew/func/ss_100C_1v60/clk: 0.56695 ns (at most 0.5), u_mask_store/u_bank3/rdata1_q[28]_reg/CLK at 4.529, mean 5.096

- The branch moves shift the register nearest the mean clock arrival, from
  which the port budgets count. Set again after the moves, the budgets took
  0.7 ns from the ``syn_`` input paths, and the ECO repairs no setup. One port
  register also left the port skew window. core-g17 left the branch moves
  out.
- The retry after DRT-1231 routed again in the same session and ended with
  492 violations, so the antenna repair, which needs a clean route, did not
  run. core-g17 kept a site clear on each side of new and resized cells in
  the ECO's legalization.
- The twin drivers took the region trees' upper nets off the slew list
  (14 clock pins left at ss, from about 50 on core-g13).
- The crossings entry for the pclk flops that end core chains named
  u_reset_core_apb/stage2_reg, which no longer ended a chain.

core-g17 ran the ECO again on core-g16's routed database without the branch
moves and with a site kept clear round every new and resized cell. The
router stopped on the same pin, although neither that flop's neighbours nor
the 12 pins of its reset net had changed, and the retry again ended in
violations (443, 394 of them shorts)::

    [ERROR DRT-1231] Pin u_regs/status_copy\[169\]_reg/RESET_B does not have access point
    drc          443 violations after detailed routing

Outcome of the trial
--------------------

The trial's flow is in the commit "Core flow trial of core-g11 to core-g16"
of the project's history, and the flow was returned to the scripts that
built core-g6, whose sign-off is open on slew alone. These points carry over
to the next attempt:

- Repeater rows in the lane channels, with met1 and met3 at a reserve of
  0.2, route and take the crossing nets off the slew list.
- The tree builder's repair buffers on a trunk must come off before the
  trunk is drawn.
- Twin drivers mend the region trees' upper nets.
- Region lockups need the synchronizer hops mended after placement and the
  crossings entry for the chain ends updated.
- Moving region branches after routing moves the port budgets' reference
  register and costs port timing, so it needs a setup guard that reads the
  budgets after the moves.
- An ECO route can stop on DRT-1231 on a pin whose surroundings did not
  change, and routing again in the same session leaves shorts. That needs
  a fresh session, which the stage does not have yet.

Second attempt: core-g18 to core-g21
------------------------------------

The next attempt took the trial's flow back without the branch moves, and
changed what the trial had found:

- SRAM data pins. Five nets round the lowest mask-store macro had carried
  235 diode pins on signoff-core-g13. The macro's data pins had no buffer of
  their own, unlike its address and mask pins, and placement repair drove
  them from buffers below the macro, while its data pins face up. Each data
  pin of every SRAM now gets a buf_4 after the timing-driven placement, put
  in front of its pin as the address buffers are, so the placement itself
  stays. signoff-core-g18 found no slew pin round the mask store.
- The ECO's detailed route runs in sessions of its own (``eco_route.tcl``).
  A route that stops on DRT-1231 names the pin's net and ends with code 3,
  and the make recipe starts a new session, which routes that net again
  first. No run of this attempt met DRT-1231, so the restart has not run
  yet.

signoff-core-g18 failed on slack by 0.011 ns on two ``syn_`` input paths
through hold buffers, and left 39 slew pins at ss (29 on region tree nets
up to 0.555 ns, 9 on five peeler nets, one diode)::

    FAIL  slack        fail setup/func/ss_100C_1v60: -0.010509 ns (at least 0), syn_lane[1] to u_ingest/order_error[3]_reg/D; 2 of 5429 endpoints miss
    OPEN  electrical   fail slew/func/ss_100C_1v60: 39 pins over; worst u_peeler/_7809_/A 0.5619 ns (at most 0.5)

The ECO's slew and hold repair judge the extraction of the route before
them, and its own hold buffers and reroutes changed the load of other nets.
From core-g19 on the ECO runs twice, each round on the kit's extraction of
the database before it, with a setup repair (sizing and buffering, no
buffer removal) ahead of the hold repair.

signoff-core-g19 then failed on hold at every corner on one scan hop in the
round buffer, and on slew at a clock balance stage (0.879 ns at ss). The
second round's twin of ``clkbuf_2_2_0_clk_core_west_south`` had been put
amid the loads that it took, 570 um from the driver of the input net that
it shares with its original, and that net's far pins had slowed. From
core-g20 a twin stands beside its original.

The flat clock check of core-g18 also showed two lockup latches hung on a
leaf of another region's tree. Timing-driven placement had pulled them
about 1,000 um from their launching flops towards the next flop, and the
tree stage moved such strays to the nearest leaf of any tree. From core-g20
each lockup latch goes onto its launching flop after placement, and a stray
moves to the nearest leaf of its own region's tree. The scan simulation's
tracer also learned the clkdlybuf4s cells that the hold repair uses, and
now compares a latch's region tree with its launching flop's, not the leaf
nets.

signoff-core-g20 passed crossings and the scan simulation with all eight
lockup latches on their launching flops' trees, but failed on slack (cor_ready
and ``syn_`` paths, -0.495 ns) and port skew (0.558 ns), and the flat clock
check read 1.063 ns of skew. The first ECO round had put twins on six upper
nets of the region trees after the branches had been balanced, which made
those branches up to 0.4 ns early. From core-g21 the tree stage itself
gives a twin to every tree clkbuf_16 whose loads see more than 0.30 ns at
ss on the placement estimate, before it balances the branches; the ECO's
twin step is the last resort.

core-g21 gave 25 tree nets a twin at the tree stage, and the flat clock
check read 0.682 ns of skew at ss and 5.657 ns of insertion; sign-off passed
clocks and port skew. What was left came from the ECO:

- The slew step looked drivers up by the timer's name in the database,
  which escapes brackets, so it never sized a cell in a generate block:
  ``u_commit/g_chain[2].u_low/_207_`` (nand2_1) kept 0.763 ns at ss through
  every round. From core-g22 the cell is found through the timer, as are the
  nets of the long-net step.
- The flow's constraints take the APB inputs off every path to clk, though
  in shift the APB registers run on clk, so the ECO never saw
  ``apb_wdata[3]`` to ``u_regs/reg_lane_enable[3]_reg`` 0.013 ns short of
  hold at ff in shift (signoff-core-g21, signoff-core-g22). From core-g23
  the ECO keeps only the setup exception on those paths and adds the shift
  mode's minimum budget on clk; its view then read that path at -0.01 ns,
  as sign-off does, and repaired it.
- The timer's list of violators leaves out a pin that misses by less than
  its rounding: ``u_round_buffer/u_high/u_sram/dout0[4]`` at 27.81 fF
  against 27.56 fF (signoff-core-g22). From core-g23 the verbose report's
  worst pin is added, and the long-net step gave that net a buffer.
- A third ECO round on the extraction of the second; on core-g23 and
  core-g24 it found nothing left to change.

signoff-core-g23 ended SIGNOFF PASS with 30 checks once the pending row for
electrical was taken out::

    PASS  electrical   28 of 28 items passed, 137 s
    PASS  slack        66 of 66 items passed, 139 s
    PASS  clocks       21 of 21 items passed, 268 s
    PASS  drc          3 of 3 items passed, 1122 s
    SIGNOFF PASS scd_core: 30 passed; not applicable: frozen, rebuilt, faults, record

but flat timing across both levels read setup -0.002 ns at ss on
``syn_round[0]`` to ``u_ingest/syn_ready_reg``, where the port budgets count
from the mean clock arrival over the lanes' flops as well as the core's,
so the reference register is a lane flop 0.1 ns later than the core's own.
That path carries hold buffers for the ``syn_`` inputs' -0.8 ns minimum budget.
core-g24 raised the ECO's setup margin from 0.1 to 0.15 ns, and flat timing
then read +0.050 ns.

Outcome
-------

The flow at this commit builds core-g24, whose sign-off passes and whose
own checks pass except clock slew at ss::

    PASS  slack        66 of 66 items passed
    PASS  electrical   28 of 28 items passed
    SIGNOFF PASS scd_core: 30 passed; not applicable: frozen, rebuilt, faults, record
    func.slow PASS setup: func at ss_100C_1v60, WNS 0.050 ns, TNS 0.000 ns, 0 endpoints failing, worst at u_ingest/syn_ready_reg/D
    func.slow PASS skew: func at ss_100C_1v60, 0.682 ns from 4.975 ns at u_control/ctl_status[199]_reg/CLK to 5.657 ns at u_lane1/g_row[3].odd_q[34]_reg/CLK, limit 0.800 ns
    func.slow FAIL slew: func at ss_100C_1v60, 4698 pins over the limit, 0.902 ns at u_lane0/clkbuf_3_2_0_row_clk[1]_twin/A over 15217 pins of clk and pclk, limit 0.150 ns

These points stay open or unproven:

- Clock slew at ss: a clkbuf_16 reaches 150 ps at ss only below about
  80 fF, and neither level's tree is built to that; the lanes hold the worst
  pins (0.902 ns).
- The ECO's detailed-route restart after DRT-1231 has not met that error
  in these runs, so it has not run.
- Each ECO round moves hold and setup by a few tens of ps on the ``syn_`` and
  APB input paths, which live between their budgets' minimum and maximum;
  the margins (hold 0.08 ns, setup 0.15 ns) are what closed them here.
