Core route
==========

The core's global route first overflowed in the spine east of the lanes.
Runs core-grt-c1 to core-grt-c4 took it to zero overflow with a commit chain
in the RTL and a wider spine, but the routes that reach zero took long
detours, and timing on the global route's parasitics missed by up to
10 ns. Resistance-aware routing of the critical nets and a registered commit
grant then brought the global route to +0.167 ns (core-g1), and the core was
routed, streamed to GDS and run through sign-off in all three modes
(signoff-core-g1). The sections below follow that order.

.. image:: core_place.png

The core of core-grt-c4 after its clock tree, 2,494.12 x 2,415.36 um, drawn
by ``scripts/picture/layout_png.py`` (cell and block outlines, met4 and met5
straps). The round buffer is on the west, the four lanes in the middle with
plain channels between them, the spine east of them and the mask store on
the east. Most of the core's own logic sits in the spine and in the load
channel west of the lanes.

Overflow in the spine
---------------------

Run core-grt-w7b (on the placed lane's views) stopped after 44.8 minutes::

    [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached
      the maximum number of times the total overflow can be increased.
    [ERROR GRT-0116] Global routing finished with congestion.

Total overflow was 17,004 (met1 4,015, met2 8,262, met3 1,626, met4 2,536,
met5 565). A probe of 30 rounds on core-cts-l40, the tree on the routed
lane's views, listed more than 23,900 overflows in the 20,000 regions that
its report holds.

East of the lanes every north-south route runs in the spine, because the
lanes and the mask-store macros leave no met1 to met4 tracks. The spine's
vertical demand came mostly from the commit bus (215 mm of wire), the core's
top-level nets, the peeler, the mask store and BIST. Synthesis had built the
commit as NAND4 gather trees at the mask-store write register, not as the
AND-OR chain past the lanes that the plan draws, so up to three lanes' masks
ran side by side along the spine. About 800 of the core's cells also sat in
the plain channels between the lanes, and their nets ran north and south
over the lanes.

Fixes, one run at a time
------------------------

- core-grt-c1: the commit bus as two AND-OR chains of 64 bits made of
  ``scd_commit_link`` modules that keep their hierarchy through synthesis,
  the low half running south from lane 0, the high half north from lane 3;
  no placement rows in the lane channels over the lanes' width; the spine
  widened from 160 to 220 um; ``scan_en`` false to the ``pclk`` domain in
  the flow SDC (a shift-only path that the flow had tried to repair at
  -0.18 ns).
- core-grt-c2: spine 260 um, mask-store write channels 80 um (the remaining
  overflow sat at the mouth of the southern write channel, x 1,900 to 2,100
  and y 600 to 900), and routability-driven global placement.
- core-place-c3: every gate driven by a lane output placed in front of its
  pin, and the chain links held beside their lanes. Placement ended at
  -1.270 ns, because the links then ran the whole stack and the loads of
  ``msk_valid`` were pulled away from the arbitration. Not kept.
- core-grt-c4: only the gates on the lanes' mask pins placed in front of
  them, and placement's repair with a 30% slew and 20% capacitance margin.
  The clock tree stage still held the step that moves the core's cells out
  of the lane channels. It moved none, since the channels have no rows, and
  has been removed since.

.. list-table::
   :header-rows: 1

   * - run
     - setup after the tree
     - hold after the tree
     - insertion, skew at ss
     - overflow
     - wire
     - worst setup on global route parasitics
   * - core-grt-c1
     - +0.022 ns
     - +0.052 ns
     - 5.317 to 5.960 ns, 0.643 ns
     - 708 (met1 180, met2 271, met3 134, met4 122, met5 1)
     - 3,451,117 um
     - not reached
   * - core-grt-c2
     - -0.025 ns
     - +0.031 ns
     - 5.283 to 5.864 ns, 0.581 ns
     - 0
     - 3,289,423 um
     - -6.52 ns
   * - core-grt-c4
     - -0.496 ns
     - +0.048 ns
     - 5.283 to 5.862 ns, 0.579 ns
     - 0
     - 3,258,835 um
     - -10.24 ns

Detours
-------

With zero overflow the router still avoids the fullest gcells, and in
core-grt-c4 it did so by long detours. A probe on the tree of core-grt-c4,
with the stage's layer adjustments, gave these routes (guide length by
layer):

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - guides
   * - ``u_commit/net13699`` (13 pins)
     - x 1,731 to 1,795, y 648 to 1,198 um, all in the spine
     - met1 3,443 um, met2 3,574 um; box from x 814 to 1,835 and y 138 to
       1,870 um
   * - ``u_commit/net9671`` (4 pins)
     - west load channel (x 878) to the spine (x 1,765), at y 653, beside
       lane 3
     - met1 1,111 um, met2 1,090 um, through the south strip
   * - ``u_commit/net7973`` (2 pins)
     - x 1,748 to 1,751, y 664 to 1,002 um
     - 796 um in all

A second probe with the lane's reserves (met1 0.5, met2 to met4 0.1) still
gave -8.3 ns. Two causes remain:

- Commit logic is split across the lane stack: the round-buffer read
  pipeline and lane loads sit west of the lanes, the arbitration and the
  commit register east of them. A net between the two at the height of a
  lane must leave through a lane channel or the south strip, and the
  placement's wire estimate does not see that detour.
- The spine near the lanes' east faces, where the 512 mask pins and their
  gates are, is the fullest part of the spine, and local nets there were
  routed far around it.

The repair on the global route's parasitics could not be used either. In
core-grt-c2 ``repair_design`` ran for 30 minutes without finishing, and in
core-grt-c4 for about 80 minutes, before each run was stopped by hand. A stack
sample showed it inside ``grt::FastRouteCore::check2DEdgesUsage``, called
through ``est::EstimateParasitics::ensureWireParasitic`` after each repeater,
so every buffer costs an incremental global route of the whole core.

Resistance-aware routing
------------------------

The router orders nets by congestion only, so a critical net can take the
longest detour. Three global routes of the tree of core-grt-c4, each with
the stage's layer adjustments, timed on their own parasitics:

.. list-table::
   :header-rows: 1

   * - global route
     - worst setup
     - total negative slack
     - failing endpoints
     - wire
   * - as in core-grt-c4
     - -6.22 ns
     - -2,903.5 ns
     - 976
     - 3,269,178 um
   * - ``-critical_nets_percentage 10``
     - -6.22 ns
     - -2,903.5 ns
     - 976
     - 3,269,178 um
   * - ``-critical_nets_percentage 10 -resistance_aware``
     - -0.93 ns
     - -115.1 ns
     - 303
     - 3,104,020 um

The critical-net percentage alone changed nothing. With resistance-aware
routing the worst tenth of the nets are routed first and kept direct. What
remained was the commit arbitration (246 endpoints from ``u_lane0`` into the
peeler, -0.86 ns) and the ``syn_`` inputs into ingest (37 endpoints,
-0.93 ns). The nets with the largest wire delay on the failing paths of the
first route were ``mask_valid`` (1.62 ns, on 380 failing paths) and three
nets of the arbitration, each on more than 200.

Registered commit grant
-----------------------

The arbitration took ``msk_valid`` from four lanes spread over 2 mm,
granted one, sent the grant back to the chain links beside every lane and
offered the gathered mask to the peeler, all in one cycle, and the peeler's
take freed a slot in ingest on the far side of the lane stack in the same
cycle. The grant is now registered, and the free goes to ingest from a
register, with that lane's prefetch held for the cycle in which ingest still
counts the round (e56ba41). Latency rose from 70 to 71 cycles. In the same
commit ``test_mode`` became false in the flow SDC, since every sign-off mode
holds it by case analysis and its paths through the reset wrappers had taken
repair at placement.

Run core-g1 (the scripts of e56ba41, 12 threads from detailed route on):

.. list-table::
   :header-rows: 1

   * - stage
     - setup at ss
     - hold at ff
     - other
   * - placement
     - -0.505 ns (TNS -1.42 ns)
     - not repaired
     - 66,660 cells, 311,235 um2
   * - clock tree
     - +0.002 ns
     - +0.040 ns
     - insertion 5.329 to 6.335 ns, skew 1.006 ns (estimate)
   * - global route, before repair
     - -0.650 ns (TNS -8.84 ns, 79 endpoints)
     - -0.11 ns
     - 0 overflow, 2,785,288 um
   * - global route, after repair
     - +0.167 ns
     - +0.061 ns
     - 2,542 antenna diodes, 3 nets left over the ratio
   * - detailed route
     - +0.167 ns (global route estimate)
     - +0.055 ns
     - 0 violations, then 1 short after the antenna round, 15 nets over
       the ratio

repair_design no longer runs on the global route's parasitics, since in
26Q2 it reroutes incrementally for every net that it visits. The detailed
route took 4 minutes 43 seconds on 12 threads and the whole stage with its
antenna round 10 minutes.

First sign-off of the core
--------------------------

Run signoff-core-g1 read the routed core of core-g1 without an ECO. Of the
checks that had no verdict before, gatesim, equivalence, rtl, placement,
macros, grid, power (93.3 mW, an estimate on the SRAMs' typical view), IR
drop (0.056% against the core's 2.0%), DRC, corners, parasitics, sdc,
constrained and exceptions passed. The
misses, in the tool's words:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.51826 ns (at least 0), u_mbist/check_background[1]_reg/Q
        to u_mbist/fail[3]_reg/D; 54 of 5379 endpoints miss, by 8.154 ns in all
   fail hold/func/ff_n40C_1v95: -0.055455 ns (at least 0), syn_lane[0] to u_ingest/syn_ready_reg/D
   fail slew/func/ss_100C_1v60: 1663 pins over; worst u_peeler/_7976_/A 3.509 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 20 pins over; worst u_mask_store/u_bank0/wire12012/X 244 fF
   fail port_skew/func/ss_100C_1v60/clk: 0.61379 ns (at most 0.5), u_ingest/half_data[13]_reg/CLK
        at 5.736, mean 5.122; 22 of 128 port registers over
   fail shorts: 1 shorts: VDD to u_commit/_0174_ on met1 at 1941.430 769.760 um
   fail nets: 15 nets break an antenna rule

Shift passed setup (+7.84 ns) and missed hold by 0.058 ns at the same input.
The structure and crossing checks asked for the lockup latches, the unread
APB bits and the core's crossings to be listed, which the configuration now
does. The worst slew is an ``xnor2_1`` in the peeler driving 93 fF over
500 um. Sign-off extracts with the kit's maximum and minimum rules, where
the flow's own extraction with the platform's rules had shown no pin above
0.70 ns, so the ECO stage below reads the kit's rules for each corner.

ECO on extracted parasitics
---------------------------

An ECO stage on the routed core (core-g1-eco) read the kit's extraction of
each corner, ran repair_design, setup and hold repair, legalized the new
cells and routed the touched nets and the short's net again. Its route was
clean and it left 3 antenna nets, but sign-off (signoff-core-g1-eco) got
worse:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -9.6657 ns (at least 0), u_commit/store_head[2]_reg/Q
        to u_commit/store_tail[20]_reg/D; 926 of 5379 endpoints miss, by 3762 ns in all
   fail slew/func/ss_100C_1v60: 2612 pins over; worst u_commit/wire11459/A 8.707 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 180 pins over; worst wire14971/X 762.6 fF (at most 181.3)

Nets that the repair makes have no extracted parasitics (EST-0027: wire load
models), so its 273 buffers were judged on bare wire, and legalization moved
some of them up to 376 um off the lanes and SRAMs onto long nets. The short
and the unmended hold were fixed, and routing and LVS passed. The ECO now
mends setup by sizing and pin swaps only, and hold by buffers at the load.

Legalization moved cells up to 408 um at placement as well, after the
repair that should have seen their nets. A second repair on the legal
placement now follows, at placement and after the tree.

Column trees and the second pass
--------------------------------

The tree of core-g1 came out 5.33 to 6.34 ns at ss before routing. Its
upper buffers had been placed over the lane stack, in the middle of the
core's sinks, and legalization had put them in the load channel west of the
stack: ``clkbuf_4_5_0`` stood at (808, 1074) um and drove flops up to
(260, 1772) um, and its child drove eight leaves up to 600 um away. The
core's flops now get two trees, one for each column beside the lane stack,
and the balancing brings both to the lanes' target. On the placement of
core-g1 that gave 4.86 to 5.77 ns (estimate).

Run core-g2 (the same flow with the column trees, the second repair at
placement and after the tree, the restricted ECO and the BIST comparison
registered beside each macro) reached sign-off in one pass:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at ss
     - hold at ff
     - other
   * - clock tree
     - -0.549 ns (TNS -2.50 ns)
     - -0.194 ns
     - insertion 4.837 to 5.826 ns, skew 0.988 ns (estimate); the repair
       after the last legalization undid part of the timing repair
   * - global route, after repair
     - +0.012 ns
     - +0.054 ns
     - 0 overflow, 2,805,381 um; insertion 4.625 to 5.596 ns
   * - detailed route and ECO
     - not measured
     - not measured
     - 0 violations, 0 antenna nets; the ECO had nothing to mend

.. image:: core_route.png

The routed core of the latest full run, now core-g5, 2,494.12 x
2,415.36 um, met2 in blue and met3 in green, drawn by
``scripts/picture/layout_png.py``. The lanes and the SRAMs
are the empty boxes, and the lane channels carry only met3 across the stack.

Sign-off of core-g2 (signoff-core-g2) has four open checks. Everything
that failed in signoff-core-g1 for lack of a final database passes, and so
do routing, LVS, antennas, structure and crossings:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.40993 ns (at least 0), u_mbist/check_invert[1]_reg/Q
        to u_mbist/mismatch_q[4]_reg/D; 30 of 5394 endpoints miss, by 2.926 ns in all
   fail slew/func/ss_100C_1v60: 1905 pins over; worst u_mbist/place8456/A 3.342 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_mask_store/u_bank2/u_sram/dout0[9] 31.67 fF
   fail port_skew/func/ss_100C_1v60/clk: 0.59038 ns (at most 0.5), u_ingest/last_data[0]_reg/CLK
        at 5.282, mean 4.692; 16 of 128 port registers over

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-core-g1
     - signoff-core-g2
   * - worst setup, func and bist at ss
     - -0.518 ns (54 endpoints)
     - -0.410 ns (30 endpoints)
   * - worst hold at ff
     - -0.058 ns
     - +0.014 ns
   * - slew pins over at ss
     - 1,663
     - 1,905
   * - capacitance pins over at ss
     - 20
     - 1
   * - port skew at ss
     - 0.614 ns (22 registers)
     - 0.590 ns (16 registers)
   * - routing, LVS, antennas
     - 1 short, 15 antenna nets
     - pass
   * - power (estimate, SRAMs' typical view), IR drop
     - 93.3 mW, 0.056%
     - 91.8 mW, 0.056%

The BIST path still misses, now from ``check_invert`` through the expected
word to the registered comparison: the expected word is built once in the
BIST engine and reaches six macros' comparisons across the core. The slew
count rose although the second repair ran, so legalization was not the main
cause. Most pins over the limit are within 0.1 ns of it, on nets whose
sign-off extraction exceeds the estimate by more than the 30% margin, and
antenna diodes come after every repair. A run with a 50% margin (core-g3)
stopped in repair_design at placement on signal 11, and has not been
repeated.

The project's own checks on the hand-off views of core-g2 and the lane:
``make clock-tree-check`` passes insertion (5.436 ns at most at ss) and
fails skew (1.053 ns at ss, 0.443 ns at ff) and clock slew (4,975 tree pins
over 0.150 ns at ss). ``make flat-timing`` gives -0.321 ns of setup in func
and bist at ss, on ``u_ingest/round_valid_reg``, and -0.050 to -0.052 ns of
hold at ff on ``cor_data[31]``. Its SPEF comes from the platform's rules,
one per level, where sign-off extracts each corner with the kit's rules, so
its figures are not sign-off's. ``make utilization-check`` passes
(lane 38.7%, channels 29.92 um) and ``make scan-sim`` shifts the core's four
chains of 609, 610, 609 and 610 flops.

Open
----

- The BIST expected word: a copy of its register beside each macro's
  comparison, kept apart in synthesis.
- Slew on the kit's extraction, without a crash of the repair.
- Port skew at the ``syn_`` registers and the core's skew of 1.05 ns; clock
  slew at ss on both levels.
- The hold miss of the flat timing at ``cor_data[31]``.
