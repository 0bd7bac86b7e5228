Wire parasitics at the slow corner
==================================

Sign-off of core-g2 found 1,905 pins over the 0.5 ns slew limit at ss, while
the flow's own estimate of the same routed core showed fewer than a hundred.
The lane showed the same gap in timing: the flow read +0.22 ns of setup on
lane-eco-l40, sign-off -0.312 ns. We probed core-g2's routed database to find
where the estimate and the extraction part.

Probes on core-g2
-----------------

The routed core (``6_3_eco.odb``) was timed twice in one session at ss, once
on the placement estimate with the platform's wire model and once on the
kit's extraction of ``6_2_route.odb`` (max rules):

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup (ns)
     - pins over the slew limit
   * - placement estimate, platform wire model
     - +0.24
     - 94
   * - kit extraction, max rules
     - -0.41
     - 1,893
   * - placement estimate, fitted wire model (below)
     - +0.22
     - 214

Two causes add up.

- Resistance. A least-squares fit of the extraction against each net's
  routed length by layer (8,576 nets, the kit's cut resistances taken out)
  gives 1.67 ohm/um on met1 and 1.69 on met2 at ss, against the platform's
  0.89, and 0.23 on met3 and met4 against 0.157. The platform's set is
  close to the min rules (0.94 and 0.13 at ff). Capacitance is 0.17 to
  0.22 fF/um on every layer, against 0.14 to 0.21 in the platform's set.
  The fit leaves a median error of 1% in resistance and 7% in capacitance.
- Detours. The 324 nets with a pin over the limit are routed 1.61 times as
  long as their placement estimate, 41% of it on met1. The worst,
  ``u_mbist/net11463``, joins two buffers 932 um apart across lane 2 and is
  routed over 3,800 um: west through the round buffer's read channel to the
  ingest strip, north, and east through the channel between lanes 2 and 3.
  Its extracted resistance is 5,447 ohm.

Fixes
-----

- ``flow/common/wire_rc.tcl`` holds the fitted layer, via and estimate RC of
  each corner for each level, written by ``scripts/flow/wire_rc_fit.py``
  from the DEF and sign-off's SPEF of core-g2 and lane-eco-l40. Every stage
  of both levels reads it in place of the platform's set.
- Every SPEF that the flow writes comes from the kit's rules of its corner,
  with the kit's cut resistances: the routed lane's for its ECO, both
  levels' views, and the hand-off. The lane's views had been written from
  the platform's rules at every corner.
- The core's global-route stage repairs slew on the route's own parasitics,
  which follow its detours, in two rounds. A trial on core-g2's tree with
  the fitted model (core-grt-d1) read 615 pins over the limit and -1.29 ns
  after global route; one repair_design round took 38 s, inserted 328
  buffers and resized 248 cells, and left 169 pins over. The same repair had
  not finished in 80 minutes on core-grt-c4, where nets took detours of up to
  7 mm.

Also tried on core-g2's tree, and left out because they changed nothing:

- Resistance-aware routing of the worst 30% of nets instead of 10%: 580
  pins over instead of 615, at the same slack.
- A met5 adjustment of 0.25 instead of 0.7: the derated met5 resource went
  from 61,056 to 62,165 and the result was the same. The straps take 30% of
  met5, and the router used 3.9% of what is left.

Lane on the fitted model (lane-g3)
----------------------------------

The lane was rebuilt from synthesis with the fitted model, 8 threads pinned
from placement on. Its tree stage now splits each leaf whose slowest clock
pin passes 0.18 ns at ss: a second clkbuf_16 on the same input net takes
the far half of the registers (33 leaves). On the placed tree this took the
worst clock-pin slew at tt from 0.150 to 0.123 ns. Splitting the nets above
the leaves too brought the tree pins over 0.15 ns at ss from 1,009 to 438,
but added 0.3 ns of insertion, and was left out. The tree builder's own
options changed little: sink clusters of 10 within 40 um gave 1,068 pins
over, buffers every 100 um 884 with 0.35 ns more insertion, and a clock-path
max transition in the SDC left the tree as it was.

The ECO stage read the kit's extraction and found +0.27 ns of setup and one
slew pin before its repair. Sign-off of the final lane (signoff-lane-g3):

.. code-block:: text

   SIGNOFF PASS scd_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   slew/func/ss_100C_1v60 0 pins over; worst _4197_/Y 1.322 ns (at most 1.491)
   slew/func/tt_025C_1v80 129.85 ps (at most 150), msk_data[124]_reg/CLK; 0 of 2117 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - lane-eco-l40 (signoff-lane-eco-d)
     - lane-g3 (signoff-lane-g3)
   * - setup at ss, func and bist
     - -0.312 ns, one endpoint
     - +0.274 ns
   * - hold at ff
     - +0.051 ns
     - +0.085 ns
   * - slew and capacitance pins over at ss
     - 11 and 1
     - 0 and 0
   * - clock-pin slew at tt
     - 177.87 ps, 159 pins over
     - 129.85 ps
   * - clock arrival, mean and skew at ss
     - 2.693 ns, 0.379 ns
     - 2.703 ns, 0.483 ns
   * - cell area
     - 152,081 um2
     - 159,676 um2
   * - power
     - 1.92 mW
     - 1.96 mW

.. image:: lane_route.png

The routed lane of lane-g3, 791.2 x 535.84 um, met2 in blue and met3 in
green, drawn by ``scripts/picture/layout_png.py``.

The first run of the new lane failed DRC and LVS because ``make lane`` stops
at the views and the GDS was still lane-eco-l40's; ``make gds-lane`` wrote
it again and the second run passed. The tree inside the lane still takes
2.34 to 3.09 ns at ss in the lane's slow view, over its 2.5 ns share, and
its pins above the leaves still pass 0.15 ns at ss.

Core trials on the fitted model
-------------------------------

These trials ran on core-g2's synthesized netlist and the lane views of
lane-eco-l40, each from the stage named, to judge the core's scripts before
the full run.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - core-x1
     - placement and the two column trees on the fitted model
     - after the tree (core-cts-x1): setup -0.478 ns, hold -0.059 ns; flops 4.89 to
       5.95 ns at ss, skew 1.058 ns, the far end of each column last.
       Global route stopped in antenna repair on a diode for a dont_touch
       SRAM pin net (ODB-0373).
   * - core-x2
     - four region trees on core-x1's placement
     - after the tree: sinks 5.05 to 5.75 ns, skew 0.700 ns; setup
       -0.951 ns on ``syn_`` input paths into ingest. After global route with
       two slew rounds (306 and 49 pins, 344 buffers): setup -1.121 ns,
       hold -0.045 ns. Routed past the start condition, the kit's
       extraction read -0.65 ns (a lane load pin, ingest inputs) and 330
       pins over the slew limit, against 1,893 on core-g2.
   * - core-y1
     - slew margin 10% instead of 30% at placement and after the tree
     - after the tree: setup +0.012 ns, hold +0.011 ns, skew 0.710 ns. After
       global route: setup -3.98 ns, from the round buffer's read registers
       to the peeler across the lane stack, on detoured routes. Left out.
   * - core-x2, second route
     - a second full global route after the slew repair, so that the
       resistance-aware nets are picked on the route's own parasitics
     - -1.67 to -1.65 ns; left out
   * - core-x2, ECO
     - drivers of pins over a limit on the extraction sized up in place
     - 150 drivers, 128 sized in three rounds; pins over 330 to 228, worst
       1.69 to 0.78 ns. Legalization with the other cells locked failed its
       padding check at one tie cell (DPL-0033), so it now falls back to
       moving the neighbours.

The slow paths of core-x2 run through chains of small repeaters that
placement repair strung every 60 um along the load channel, 25 of them on the
path to ``u_lane0/rnd_valid``. With the 30% margin on the fitted model they
are too many, and with 10% the nets that cross the lane stack are left to the
global route's detours. Neither margin closes both, and the full run below
keeps 30%.

Full core run (core-g4)
-----------------------

``make gds-core`` rebuilt the core from synthesis on lane-g3's views, with
the BIST expected-word copies in the RTL, the four region trees, the 30%
placement margin, the global route's slew repair and the routing ECO. Its
stages read, on the fitted model: after the tree setup +0.029 ns and hold
-0.092 ns; after global route (322 and 50 slew pins repaired) setup
-0.040 ns and hold +0.015 ns, so detailed routing started. The ECO read the
kit's extraction of the routed core at +0.12 ns of setup and -0.06 ns of
hold, and sized 113 drivers for slew.

Its first sign-off (core-g4a, stopped after timing) showed that the flow
timed hold at ss and ff only: hold missed by up to 0.150 ns at tt and
0.127 ns at ss, on scan hops between flops of two region trees, such as
``u_mask_store/u_bank1/rdata1_q[13]_reg`` (east-south tree, 2.746 ns at tt)
to ``rdata1_q[12]_reg`` (east-north tree, 3.298 ns), and on peeler carry
hops. The chains were stitched before the trees were split into regions,
so those hops have no lockup latch. The ECO now reads all three corners and
repairs hold on the extraction of each (10 buffers). It also had two
crossings for scan_out whose launching flops had changed with the new chain
order, and the crossing entry now names them by pattern.

.. code-block:: text

   SIGNOFF FAIL scd_core (not signed off): 27 passed; failed: clocks; open: slack, electrical
   fail hold/func/ff_n40C_1v95: -0.017892 ns (at least 0), syn_data[14] to u_ingest/half_data[14]_reg/D; 6 of 5413 endpoints miss
   fail slew/func/ss_100C_1v60: 178 pins over; worst u_peeler/wire15239/A 0.9172 ns (at most 0.5)
   fail pending/*: nothing fails under the pending row scd_core:clocks: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - core-g2 (signoff-core-g2)
     - core-g4 (signoff-core-g4)
   * - setup at ss, func and bist
     - -0.410 ns, 30 endpoints
     - +0.151 ns
   * - hold, worst corner
     - +0.014 ns
     - -0.018 ns at ff, 6 endpoints
   * - slew pins over at ss / tt / ff
     - 1,905 / 302 / 91
     - 178 / 15 / 0
   * - port skew at ss
     - 0.590 ns, 16 registers over
     - 0.298 ns
   * - clock skew over all sinks at ss (clock-tree-check)
     - 1.053 ns, platform extraction
     - 1.301 ns, kit extraction
   * - latest clock arrival at ss (clock-tree-check)
     - 5.436 ns, platform extraction
     - 6.035 ns, kit extraction
   * - power (estimate, SRAMs' typical view), IR drop
     - 91.8 mW, 0.056%
     - 93.2 mW, 0.056%

The clock figures of core-g2 came from the platform's extraction, which
reads clock nets faster than the kit's max rules, so the two columns do not
compare directly. The only failed check was the stale pending row for port
skew, which now passes. The stage reports after detailed routing
(``6_3_eco.rpt``, ``6_final.rpt``) estimate parasitics from a global route
that the database no longer holds and read nonsense (setup +1.378 ns, hold
-0.358 ns); only the extracted figures above count.

Hold margin (core-g5)
---------------------

core-g5 is core-g4's routed database with the ECO run again and a hold
margin of 0.08 ns instead of 0.03 ns. The repair then found 86 endpoints
under the margin and inserted 4 buffers where the setup margin allowed. Its
sign-off:

.. code-block:: text

   SIGNOFF OPEN scd_core (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record
   hold/func/ff_n40C_1v95 0.017486 ns (at least 0), syn_lane[1] to u_ingest/syn_ready_reg/D
   slew/func/ss_100C_1v60: 191 pins over; worst u_peeler/wire15239/A 0.9172 ns (at most 0.5)

Setup is +0.153 ns at ss in func and bist and +7.814 ns in shift, hold
+0.017 ns in func and bist and +0.014 ns in shift, port skew 0.294 ns, and
power 93.3 mW (an estimate on the SRAMs' typical view). The project's flat
timing on the hand-off of core-g5 and lane-g3 passes in every mode (setup
+0.235 ns, hold +0.022 ns). Its clock check fails insertion (6.035 ns at
ss, limit 6.0), skew (1.301 ns at ss) and clock slew at ss and ff.

Slew is open on 191 pins, all on repeater nets of the peeler and mask store
whose global routes run long, where the driver is already the largest
buffer, so sizing cannot mend them and the ECO adds no buffer. Buffering
them on the routed database, with the extraction in hand and a place for
each new buffer off the blocks, is the next step.
