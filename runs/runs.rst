Runs
====

Each row is one run of the flow or of ``signoff`` that decided something.
Timing is at ss_100C_1v60 with 5% derates, 0.4 ns setup uncertainty and
ideal clocks unless the row says otherwise; placement figures use
placement-estimated parasitics and are estimates. The records below give the
tool's own lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells / area
   * - lane-place-w9-delay
     - scd_lane
     - placement
     - +2.608
     - 0
     - not run
     - 0 (global route trial)
     - not run
     - 28,420 / 164,871 um2 synthesized
   * - lane-place-w9-stock
     - scd_lane
     - placement
     - +0.960
     - 0
     - not run
     - not run
     - not run
     - 18,597 / 190,256 um2 placed
   * - lane-place-w8-stock
     - scd_lane
     - placement
     - +1.236
     - 0
     - not run
     - not run
     - not run
     - 16,323 / 162,443 um2 placed
   * - lane-place-w7-delay
     - scd_lane
     - placement
     - +2.667
     - 0
     - not run
     - not run
     - not run
     - 21,686 / 153,785 um2 placed
   * - lane-place-w7
     - scd_lane
     - placement
     - +2.063
     - 0
     - not run
     - not run
     - not run
     - 14,207 / 140,849 um2 placed, 45.3%
   * - core-place-w7-a
     - scd_core
     - placement
     - -1.896
     - -5.545
     - -0.608 (ff, before any hold repair)
     - not run
     - not run
     - 57,385 cells, 287,117 um2 of own logic
   * - core-place-w7-b
     - scd_core
     - placement
     - -0.135
     - -0.359
     - -0.605 (ff, before any hold repair)
     - not run
     - not run
     - 57,508 cells, 287,098 um2 of own logic
   * - lane-grt-w7
     - scd_lane
     - clock tree and global route
     - +1.089
     - 0
     - +0.056 (ff)
     - 0
     - not run
     - 48.6% with taps, tree, repair and 679 diodes
   * - lane-route-w7
     - scd_lane
     - detailed route, stopped after two iterations
     - +1.084 (global-route parasitics)
     - 0
     - +0.057 (ff)
     - 0
     - 102,661
     - 48.6%, as lane-grt-w7
   * - lane-grt-lattice
     - scd_lane
     - global route, lattice registers placed by script
     - +1.899 (after the tree)
     - 0
     - +0.053 (ff)
     - 0 (no layer adjustment)
     - not run
     - 48.2%, wirelength 1,537,444 um
   * - lane-grt-l35
     - scd_lane
     - global route, lattice registers placed, 709 x 710 um
     - not reported
     - not reported
     - not reported
     - 4,216 (0.2 on every layer)
     - not run
     - wirelength 2,344,447 um
   * - signoff-lane-route-w7
     - scd_lane
     - sign-off run on lane-route-w7, DRC and LVS left out
     - +0.056 (every mode and corner, extracted)
     - 0
     - +0.047
     - not applicable
     - routing check open, 174 antenna nets
     - 145,930 um2 of cells
   * - core-cts-w7
     - scd_core
     - clock tree and hold repair, on the placed lane's views
     - +0.112
     - 0
     - +0.041 (ff)
     - not run
     - not run
     - insertion 5.06 to 5.61 ns at ss, skew 0.55 ns
   * - core-grt-w7b
     - scd_core
     - global route, stopped with GRT-0116, on the placed lane's views
     - not meaningful (detoured nets)
     - not meaningful
     - not meaningful
     - 17,004 (met2 8,262, met1 4,015, met4 2,536)
     - not run
     - tree insertion 4.93 to 5.66 ns, skew 0.73 ns at ss before routing
   * - lane-grt-l50
     - scd_lane
     - global route (30 rounds), lattice placement, 689 x 467 um core
     - not measured
     - not measured
     - not measured
     - 1,029 (met1 at 0.5, other layers at 0.9 of capacity)
     - not run
     - final utilization about 50%
   * - lane-grt-l45
     - scd_lane
     - global route, stopped with GRT-0116, 725 x 490 um core
     - not measured
     - not measured
     - not measured
     - 121 after 100 rounds
     - not run
     - final utilization about 45%
   * - lane-route-l40-trial
     - scd_lane
     - detailed route and antenna repair, 782 x 525 um core
     - -0.164 (global route)
     - -0.164
     - +0.090 (ff)
     - 0
     - 0, one antenna net
     - 38.5% after global route
   * - lane-route-l40
     - scd_lane
     - GDS and views, scripts of 1e6237a
     - +0.785 (global-route parasitics)
     - 0
     - +0.085 (ff)
     - 0
     - 0, one antenna net
     - 13,296 cells, 38.7% with taps, tree, repair and diodes
   * - signoff-lane-l40
     - scd_lane
     - ``signoff run`` in full on lane-route-l40, modes func, bist, shift
     - -0.305 (extracted, one endpoint)
     - -0.305
     - +0.054
     - not applicable
     - DRC and LVS pass; one antenna net
     - 151,850 um2 of cells, 1.92 mW
   * - core-place-l40
     - scd_core
     - placement, on the views of the ECO'd lane
     - -0.341
     - -5.171
     - -1.100 (ff, before any hold repair)
     - not run
     - not run
     - 63,752 cells, 297,401 um2 of own logic; die 2,394.30 x 2,415.36 um
   * - lane-eco-l40
     - scd_lane
     - routing ECO on lane-route-l40, then fill, GDS and views
     - not measured by the flow
     - not measured by the flow
     - not measured by the flow
     - 0
     - 0, no antenna net
     - 30 cells resized, 18 buffers, 87 nets routed again
   * - signoff-lane-eco
     - scd_lane
     - ``signoff run --record`` in full on lane-eco-l40
     - -0.312 (extracted, one endpoint)
     - -0.312
     - +0.051
     - not applicable
     - DRC, LVS and antenna pass
     - 152,081 um2 of cells, 1.92 mW, 22 checks pass
   * - core-cts-l40
     - scd_core
     - clock tree and hold repair, on the routed lane's views
     - -0.646
     - -12.639
     - +0.056 (ff)
     - not run
     - not run
     - insertion 5.004 to 5.813 ns, skew 0.809 ns at ss (all sinks, lane flops through the views' clock arcs)
   * - core-grt-probe-l40
     - scd_core
     - 30 rounds of global route on core-cts-l40, a probe
     - not measured
     - not measured
     - not measured
     - more than 23,900 (the report lists 20,000 regions)
     - not run
     - as core-cts-l40
   * - core-grt-c1
     - scd_core
     - global route, with the commit chains, a 220 um spine and no rows in the lane channels
     - +0.022 (after the tree)
     - 0
     - +0.052 (ff)
     - 708
     - not run
     - 65,549 cells, 305,602 um2; die 2,454.10 x 2,415.36 um
   * - core-grt-c2
     - scd_core
     - global route, with a 260 um spine, 80 um write channels and routability-driven placement
     - -6.52 (global route parasitics); -0.025 after the tree
     - -0.045 after the tree
     - +0.031 (ff)
     - 0
     - not run
     - 67,360 cells, 314,464 um2; die 2,494.12 x 2,415.36 um
   * - core-place-c3
     - scd_core
     - placement, with lane-output loads and chain links moved beside the lanes
     - -1.270
     - -831.8
     - not run
     - not run
     - not run
     - discarded
   * - core-grt-c4
     - scd_core
     - global route, with only the mask-pin gates moved and a repair margin at placement
     - -10.24 (global route parasitics); -0.496 after the tree
     - -44.962 after the tree
     - +0.048 (ff)
     - 0
     - not run
     - die 2,494.12 x 2,415.36 um, aspect 1.03
   * - lane-eco3
     - scd_lane
     - second routing ECO from lane-route-l40, with margins and clock leaf twins; not kept
     - +3.312 (stage estimate, routes missing on new nets)
     - 0
     - not measured
     - 0
     - 0, no antenna net
     - 252 cells resized, 66 buffers, 17 clock twins, 537 nets routed again
   * - signoff-lane-eco3
     - scd_lane
     - ``signoff run`` in full on lane-eco3
     - -1.006 (extracted, one endpoint)
     - -1.006
     - not the worst check
     - not applicable
     - 7 open clock nets; routing and LVS fail
     - discarded, lane put back to lane-eco-l40
   * - signoff-lane-eco-b
     - scd_lane
     - ``signoff run --record`` in full on lane-eco-l40, with the lane's new bench runs
     - -0.312 (extracted, one endpoint)
     - -0.312
     - +0.051
     - not applicable
     - DRC, LVS and antenna pass
     - 24 checks pass, mutants 30 of 30 and 20 of 20; slack, electrical, clocks open
   * - core-grt-c4-ra
     - scd_core
     - global route only, on the tree of core-grt-c4, with the worst tenth of the nets routed by resistance
     - -0.93 (global route parasitics)
     - -115.1
     - not run
     - 0
     - not run
     - 3,104,020 um of wire, against 3,269,178 um without
   * - core-g1
     - scd_core
     - detailed route, with the registered commit grant and resistance-aware global route (e56ba41)
     - +0.167 (global route parasitics)
     - 0
     - +0.055 (ff)
     - 0
     - 1 short after the antenna round; 15 nets over the antenna ratio
     - 70,668 cells, 333,866 um2 of the core's own cells
   * - signoff-core-g1
     - scd_core
     - ``signoff run`` in full on core-g1, all three modes
     - -0.518 (extracted; shift +7.838)
     - -8.154
     - -0.058 (ff, shift), -0.055 (func, bist)
     - not applicable
     - DRC deck 0; router check 1 short; 15 antenna nets
     - 1,663 slew and 20 capacitance pins over at ss; IR drop 0.056%; 93.3 mW
   * - core-g1-eco
     - scd_core
     - ECO on core-g1: repair on the kit's extraction, touched nets routed again
     - not measured (stage estimate stale)
     - not measured
     - not measured
     - not applicable
     - 0; 3 antenna nets
     - 72,002 cells, 340,692 um2; 273 buffers and 445 resized cells, 1,015 nets routed again
   * - signoff-core-g1-eco
     - scd_core
     - ``signoff run --record`` in full on core-g1-eco
     - -9.667 (extracted)
     - -3,762
     - +0.047
     - not applicable
     - DRC deck 0, routing and LVS pass; 3 antenna nets
     - 2,612 slew and 180 capacitance pins over at ss; ECO not kept in that form
   * - signoff-lane-eco-c
     - scd_lane
     - ``signoff run`` in full on lane-eco-l40 again, after the core's RTL changed
     - -0.312 (extracted, one endpoint)
     - -0.312
     - +0.051
     - not applicable
     - DRC, LVS and antenna pass
     - 25 checks pass; coverage 100% of lines and branches; slack, electrical, clocks open
   * - core-g2
     - scd_core
     - GDS, with column trees, a second repair after legalization, the BIST comparison registered and an ECO that mends only routing and antennas
     - +0.012 (global route parasitics)
     - 0
     - +0.054 (ff, global route parasitics)
     - 0
     - 0, no antenna net
     - 69,840 cells, 332,589 um2 of the core's own cells; die 2,494.12 x 2,415.36 um
   * - core-g3
     - scd_core
     - placement with a 50% slew margin; repair_design stopped on signal 11
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - not kept
   * - signoff-core-g2
     - scd_core
     - ``signoff run`` in full on core-g2, all three modes, then again with ``--record``
     - -0.410 (extracted; shift +8.004)
     - -2.926
     - +0.014 (ff, every mode)
     - not applicable
     - DRC, LVS, routing and antennas pass
     - 1,905 slew pins and 1 capacitance pin over at ss; port skew 0.590 ns; 91.8 mW; IR drop 0.056%
   * - signoff-lane-eco-d
     - scd_lane
     - ``signoff run`` in full on lane-eco-l40 again, after the BIST RTL changed
     - -0.312 (extracted, one endpoint; shift +26.355)
     - -0.312
     - +0.051 (ff, every mode)
     - not applicable
     - DRC, LVS and antenna pass
     - 25 checks pass; 152,081 um2 of cells, 38.7%; slack, electrical, clocks open
   * - core-grt-d1
     - scd_core
     - global route of core-g2's tree on the fitted wire model, one slew repair round
     - -1.29 (global route parasitics)
     - not kept
     - not run
     - 0
     - not run
     - 615 slew pins over, 169 after one round (38 s, 328 buffers)
   * - lane-g3
     - scd_lane
     - ``make lane`` and ``make gds-lane`` on the fitted wire model, leaves split at the tree, 8 threads
     - +0.27 (extracted, before the ECO)
     - 0
     - +0.085 (ff, sign-off)
     - 0
     - 0, no antenna net
     - 159,676 um2 of cells; 40.6% with taps, tree, repair and diodes
   * - signoff-lane-g3
     - scd_lane
     - ``signoff run --record`` in full on lane-g3
     - +0.274 (extracted; shift +26.353)
     - 0
     - +0.085 (ff, every mode)
     - not applicable
     - DRC, LVS and antenna pass
     - SIGNOFF PASS, 27 checks; clock-pin slew 129.85 ps at tt; 1.96 mW
   * - core-x1
     - scd_core
     - trial: placement and column trees on the fitted model (core-g2's netlist)
     - -0.478 (after the tree)
     - not kept
     - -0.059
     - global route stopped at ODB-0373
     - not reached
     - skew 1.058 ns at ss after the tree
   * - core-x2
     - scd_core
     - trial: four region trees on core-x1's placement, routed past the start condition, ECO
     - -0.65 (extracted after routing; -1.121 at global route)
     - -12.11
     - -0.045 (global route)
     - 0
     - 0 after the ECO
     - 330 slew pins after routing, 228 after sizing 128 drivers
   * - core-y1
     - scd_core
     - trial: 10% slew margin at placement and after the tree
     - -3.98 (global route)
     - -60.78
     - +0.047
     - 0
     - not run
     - +0.012 ns after the tree; peeler paths across the lane stack after global route
   * - core-g4
     - scd_core
     - ``make gds-core`` on lane-g3's views: region trees, global-route slew repair, routing ECO with sizing and hold repair (0.03 ns)
     - -0.040 (global route); +0.12 extracted before the ECO
     - -0.061 (global route)
     - +0.015 (global route); -0.06 extracted before the ECO
     - 0
     - 0, no antenna net
     - 71,395 cells with taps and fill aside; 34,911 placed cells and 316,565 um2 by sign-off's count
   * - signoff-core-g4
     - scd_core
     - ``signoff run --record`` in full on core-g4
     - +0.151 (extracted; shift +7.814)
     - 0
     - -0.018 (ff, 6 endpoints in func and bist)
     - not applicable
     - DRC, LVS, routing and antennas pass
     - 27 checks pass; 178 slew pins over at ss, 15 at tt; port skew 0.298 ns; 93.2 mW; IR drop 0.056%
   * - core-g5
     - scd_core
     - core-g4's routed database, ECO again with a 0.08 ns hold margin (4 buffers)
     - +0.153 (sign-off)
     - 0
     - +0.014 (sign-off, ff, shift)
     - 0
     - 0, no antenna net
     - 34,953 placed cells and 317,180 um2 by sign-off's count
   * - signoff-core-g5
     - scd_core
     - ``signoff run --record`` in full on core-g5
     - +0.153 (extracted; shift +7.814)
     - 0
     - +0.017 (ff, func and bist), +0.014 (ff, shift)
     - not applicable
     - DRC, LVS, routing and antennas pass
     - SIGNOFF OPEN, 29 checks pass, electrical open: 191 slew pins at ss, 15 at tt; port skew 0.294 ns; 93.3 mW; IR drop 0.056%
   * - core-x1
     - scd_core
     - global route, failed: met1 over the lane stack held at 10% (GRT-0116)
     - not run
     - not run
     - not run
     - 547 after 100 extra iterations
     - not run
     - core-x2's tree; see the core clock record
   * - core-x2
     - scd_core
     - clock tree: trunks round the blocks, SRAM branches, lighter clock wire for the balancing
     - -0.015 (estimate)
     - -0.019
     - -0.088 (ff, before the later repair)
     - not run
     - not run
     - all sinks 5.039 to 5.525 ns at ss, skew 0.486 ns (core-g5: 0.746 ns)
   * - core-g6a
     - scd_core
     - global route with no met5 held back; the route stage refused to start
     - -6.251 (global route)
     - -343.585
     - -0.086
     - 0
     - not run
     - setup fell to -4.58 ns at 701 endpoints in the slew-repair reroutes
   * - core-g6
     - scd_core
     - core-x2's tree, global route as before (trial core-gE), detailed route, ECO with long-net buffers, GDS
     - +0.074 (sign-off)
     - 0
     - +0.015 (sign-off, ff)
     - 0
     - 0, no antenna net
     - 316,580 um2 of cells by sign-off's count
   * - signoff-core-g6
     - scd_core
     - ``signoff run --record`` in full on core-g6
     - +0.074 (extracted)
     - 0
     - +0.015 (ff)
     - not applicable
     - DRC, LVS, routing and antennas pass
     - SIGNOFF OPEN, 29 checks pass, electrical open: 318 slew pins at ss, 32 at tt, 24 at ff; flat clock check on its hand-off: insertion 5.781 ns, skew 0.802 ns at ss
   * - core-g7
     - scd_core
     - tree with the lane's insertion derated by 5%; global route, failed: the route stage refused to start
     - -4.942 (global route)
     - -46.297
     - +0.002
     - 0
     - not run
     - all sinks 5.163 to 5.671 ns at ss at the tree stage (0.507 ns); one net rerouted over 7,467 um
   * - core-g8
     - scd_core
     - core-g6's routed database, ECO again with skew stages on 10 early leaves and buf_16 long-net buffers
     - -0.034 (sign-off, scan_out[7] in func and bist)
     - -0.034
     - +0.015 (sign-off, ff)
     - 0
     - 0, no antenna net
     - signoff-core-g8: SIGNOFF FAIL on slack, electrical open (350 slew pins at ss); flat skew 0.692 ns at ss; not kept
   * - core-g9
     - scd_core
     - core-g7's tree, global route with each detoured net rerouted alone; failed: the route stage refused to start
     - -4.942 (global route)
     - -46.297
     - +0.002
     - 0
     - not run
     - the same six nets routed more than four times their span after three rounds
   * - lane-t1
     - scd_lane
     - clock tree trial on lane-g3's placement: gated trees' top nets split into halves and quarters
     - not run
     - not run
     - not run
     - not run
     - not run
     - top-net slew 0.727 to 0.316 ns at ss, insertion inside the lane up to 3.059 ns (2.850); not kept
   * - lane-t2
     - scd_lane
     - clock tree trial on lane-g3's placement: the tree builder's characterization slew, buffer and branching-point distances, sink clusters, repair_clock_nets
     - not run
     - not run
     - not run
     - not run
     - not run
     - 728 to 1,087 tree pins over 0.150 ns at ss (916 before), latest register clock at 3.339 to 5.012 ns (2.850); not kept
   * - lane-t3
     - scd_lane
     - clock tree trial on lane-g3's placement: every tree net over 0.13 ns split by twins, stages and repeaters, top down
     - not run
     - not run
     - not run
     - not run
     - not run
     - 5 of 4,472 tree pins over 0.150 ns at ss, register clock latency 3.390 to 5.358 ns (2.850), 1,161 tree cells (352); not kept
   * - lane-t4
     - scd_lane
     - clock tree trial on lane-g3's placement: upper levels of every branch rebuilt by median splits, then lane-t3's repair
     - not run
     - not run
     - not run
     - not run
     - not run
     - 16 of 3,794 tree pins over 0.150 ns at ss, latency 3.534 to 4.158 ns; with edge_clk as built 370 over, 2.857 to 3.670 ns; not kept
   * - lane-t5
     - scd_lane
     - clock tree trial on lane-g3's placement: each clock gate cloned for every quarter of the lane that holds its registers, then leaf twins or lane-t3's repair
     - not run
     - not run
     - not run
     - not run
     - not run
     - 403 of 3,330 tree pins over 0.150 ns at ss, latency 2.788 to 3.014 ns; with the repair 186 over, 3.051 to 3.299 ns; clock slew at ss stays open (runs record Clock slew at the slow corner); not kept
   * - lane-t6
     - scd_lane
     - clock tree trial on lane-g3's placement: each clock gate cloned for every eighth of the lane that holds its registers, each clone driving one clkbuf_16, and a tree built below it to 75 fF and 250 um a stage; twelve variants
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0 of 4,286 tree pins over 0.150 ns at ss (worst 0.143 ns), latency 3.080 to 3.294 ns, 0.44 ns over lane-g3's tree; not taken into the flow, since the flat insertion would come to about 6.1 ns by estimate (runs record Clock slew at the slow corner); not kept
   * - lane-t7c
     - scd_lane
     - lane-t6's tree in the tree stage with the clock slew repair at 0.125 ns (twins of two loads or more beside their original); global route
     - not read
     - not read
     - not read
     - 0
     - not run
     - 69 tree pins over 0.150 ns at ss on 13 nets, latency 2.898 to 3.701 ns on the global route; not kept
   * - lane-t7e
     - scd_lane
     - as lane-t7c, a net waiting while its driver's input is over; global route
     - +0.151 (global route)
     - 0
     - -0.024 (global route, ff)
     - 0
     - not run
     - 59 tree pins over, skew 1.024 ns inside the lane, a trunk twin at 264 fF and 0.406 ns; the route stage refused the hold miss; not kept
   * - lane-t7f
     - scd_lane
     - as lane-t7e, twins amid their loads; global route
     - +0.186 (global route)
     - 0
     - +0.071 (global route, ff)
     - 0
     - not run
     - 125 tree pins over, clock gate outputs up to 0.211 ns, latency 3.047 to 3.913 ns; not kept
   * - lane-t7g
     - scd_lane
     - as lane-t7e, twins only on nets of four loads or more (the slew tree, LANE_TREE=slew); global route
     - +0.147 (global route)
     - 0
     - +0.066 (global route, ff)
     - 0
     - not run
     - 73 tree pins over on 14 nets, latency 2.911 to 3.777 ns, skew 0.867 ns, 43.5% utilization
   * - lane-t8
     - scd_lane
     - lane-t7g through detailed route and the routing ECO
     - +0.49 (extraction before the ECO)
     - 0
     - +0.07 (extraction before the ECO, ff)
     - 0
     - 1 short after detailed routing, 0 after the ECO moved its cell; the second antenna round stopped at 1,612
     - 42 of 4,519 tree pins over 0.150 ns at ss on the extraction (lane-g3: 1,050 of 2,947), latency 3.154 to 3.600 ns (lane-g3: 2.640 to 3.148 ns); ECO with 10% margins split the scan enable net (5,635 violations at the first iteration), so not closed; sign-off not run; the tree, route and extraction kept outside the repository
   * - core-g10
     - scd_core
     - core-g6's routed database, ECO again with the skew stages alone
     - -0.034 (sign-off, scan_out[7] in func and bist; run stopped after slack and electrical)
     - -0.034
     - not read
     - 0
     - not run
     - flat skew 0.692 ns at ss; 368 slew pins at ss; not kept
   * - core-g11
     - scd_core
     - repeater rows in the lane channels, lockup latches between region trees, the lanes' insertion derated at the tree stage; failed at global route
     - -0.187 (tree stage)
     - -0.374
     - -0.007
     - 352 after 100 rounds (GRT-0116)
     - not run
     - 309 buffers in the channel rows; all sinks 5.125 to 5.770 ns at ss at the tree stage (0.646 ns)
   * - core-g12
     - scd_core
     - core-g11's tree, met1 and met3 at a global-route reserve of 0.2; detailed route; ECO stopped on DRT-1231
     - -0.142 (global route)
     - -0.431
     - +0.047
     - 0 after 11 rounds
     - 0 after detailed route
     - east_north trunk drawn as one stage behind six repair buffers in the channels: that tree's flops up to 6.205 ns at ss on the route's extraction; not continued
   * - core-g13
     - scd_core
     - trunk repair buffers taken off, ECO with the DRT-1231 retry and branch moves on the extracted clock, GDS
     - +0.307 (sign-off)
     - 0
     - -0.056 (sign-off, ff)
     - 0 after 15 rounds
     - 0, no antenna net
     - 303,470 um2 of cells by sign-off's count; branch moves west_north -1, east_south -2, east_north -2
   * - signoff-core-g13
     - scd_core
     - ``signoff run --record`` in full on core-g13
     - +0.307 (extracted)
     - 0
     - -0.056 (ff, 18 ``syn_`` endpoints)
     - not applicable
     - DRC, LVS, routing and antennas pass
     - SIGNOFF FAIL: crossings (a reset synchronizer's first stage feeds a lockup latch), slack (hold), clocks (two clock pins at 172 ps at tt), electrical open (307 slew pins at ss, none on a stack-crossing net); flat clock check: insertion 5.857 ns, skew 0.814 ns at ss; not kept
   * - core-g14
     - scd_core
     - core-g13 with each SRAM data-input gate placed in front of its pin, and synchronizer first stages moved in the chain order at stitching; failed at global route
     - -1.706 (tree stage)
     - -12.287
     - -0.111
     - 68 after 100 rounds (GRT-0116), in the spine beside the lowest mask-store macro
     - not run
     - not kept
   * - core-g15
     - scd_core
     - core-g14 without the data-input gate placement; failed at global route
     - -1.706 (tree stage)
     - -12.287
     - -0.111
     - 84 after 100 rounds (GRT-0116), at the same place
     - not run
     - the new chain order at stitching had changed the timing-driven placement, and that spine cell overflowed with or without the gate placement; the chain is now mended after placement instead
   * - core-g16
     - scd_core
     - core-g13's placement with each synchronizer hop mended after it; global route, detailed route, ECO with branch moves, twin drivers and the DRT-1231 retry, GDS
     - -0.707 (sign-off, syn_lane[0] to u_ingest/order_error[3]_reg)
     - -5.346
     - -0.009 (sign-off, ff)
     - 0 after 15 rounds
     - 492 after the ECO's retry; antenna repair skipped
     - signoff-core-g16 (stopped before DRC and LVS): FAIL on crossings, antennas (30 nets), slack and clocks (port skew 0.567 ns), electrical open (309 slew pins at ss, 75 at tt); not kept
   * - core-g17
     - scd_core
     - core-g16's routed database, ECO again without the branch moves and with a site kept clear round new and resized cells
     - not run
     - not run
     - not run
     - 0
     - 443 after the ECO's retry (394 shorts); the same DRT-1231 on u_regs/status_copy[169]_reg/RESET_B, whose neighbours and net the ECO had not changed
     - stopped before sign-off; not kept

   * - core-g18
     - scd_core
     - core-g13's flow without the branch moves (repeater rows in the lane channels, met1 and met3 at a reserve of 0.2, lockup latches between the region trees with synchronizer hops mended after placement, trunk repair buffers taken off, the lanes' view arcs derated by 5% at the tree stage), a buffer in front of every SRAM data pin, and the ECO's detailed route in sessions of its own; GDS
     - -0.011 (sign-off)
     - -0.016
     - +0.018 (sign-off, ff)
     - 0 after 14 rounds
     - 0 after detailed route and after the ECO (no DRT-1231)
     - 304,070 um2 of cells by sign-off's count
   * - signoff-core-g18
     - scd_core
     - ``signoff run --record`` in full on core-g18
     - -0.011 (extracted, 2 ``syn_`` endpoints through hold buffers)
     - -0.016
     - +0.018 (ff)
     - not applicable
     - DRC, LVS, routing and antennas pass
     - SIGNOFF FAIL: slack; electrical open (39 slew pins at ss, none at tt or ff: 29 on region tree nets up to 0.555 ns, 9 on five peeler nets up to 0.562 ns, one diode); no net round the lowest mask-store macro and none across the lane stack; flat clock check: insertion 5.890 ns, skew 0.728 ns at ss; the scan simulation found two lockup latches on another region's tree and could not trace a clkdlybuf4s50 hold buffer; not kept
   * - core-g19
     - scd_core
     - core-g18's route, the ECO in two rounds, each on the extraction of the database before it, with setup repair ahead of hold repair; GDS
     - +0.272 (sign-off)
     - 0
     - -0.154 (sign-off, tt)
     - 0 after 14 rounds
     - 0 after each round
     - not kept
   * - signoff-core-g19
     - scd_core
     - ``signoff run --record`` in full on core-g19
     - +0.272 (extracted)
     - 0
     - -0.154 (tt), -0.117 (ff), -0.092 (ss), one scan hop in the round buffer
     - not applicable
     - DRC, LVS, routing and antennas pass
     - SIGNOFF FAIL: slack (hold on u_round_buffer/u_high/rdata0_q[1]_reg to rdata0_q[2]_reg/SCD at every corner), electrical open (6 pins at ss, 2 at tt): the second round's twin of clkbuf_2_2_0_clk_core_west_south was put 570 um from its input's driver, and that net's far pins read up to 0.879 ns at ss; not kept
   * - core-g20
     - scd_core
     - core-g19's flow with each lockup latch put on its launching flop after placement, strays kept on their own region's tree, and the ECO's twins beside their original; GDS
     - -0.495 (sign-off, cor_ready to u_peeler/cor_data[27]_reg)
     - -9.173
     - +0.026 (sign-off)
     - 0 after global route
     - 0 after each round
     - 304,244 um2 of cells by sign-off's count
   * - signoff-core-g20
     - scd_core
     - ``signoff run --record`` in full on core-g20
     - -0.495 (extracted, 43 endpoints)
     - -9.173
     - +0.026
     - not applicable
     - DRC, LVS, routing and antennas pass
     - SIGNOFF FAIL: slack (cor_ready and ``syn_`` input paths), clocks (port skew 0.558 ns, u_ingest/half_valid_reg at 4.515 ns against a mean of 5.073 ns), electrical open (4 pins at ss, up to 0.530 ns on leaf inputs of the west_south tree); flat clock check: insertion 5.798 ns, skew 1.063 ns at ss; scan simulation passes with every lockup latch on its launching flop's region tree; the first ECO round's six twins on upper tree nets, after the balance, made their branches early; not kept
   * - core-g21
     - scd_core
     - core-g20's placement; the tree stage gives a twin to each tree clkbuf_16 whose loads see more than 0.30 ns at ss (25 nets) before it balances the branches; GDS
     - -0.008 (sign-off, syn_lane[0] to u_ingest/syn_ready_reg)
     - -0.008
     - -0.013 (sign-off, shift at ff)
     - 0 after 18 rounds
     - 0 after each round
     - 303,240 um2 of cells by sign-off's count
   * - signoff-core-g21
     - scd_core
     - ``signoff run --record`` in full on core-g21
     - -0.008 (extracted, one endpoint)
     - -0.008
     - -0.013 (shift at ff, apb_wdata[3] to u_regs/reg_lane_enable[3]_reg)
     - not applicable
     - DRC, LVS, routing and antennas pass
     - SIGNOFF FAIL: slack; electrical open (2 slew pins at ss, 0.763 ns on u_commit/g_chain[2].u_low/_207_, and u_round_buffer/u_high/u_sram/dout0[4] 0.25 fF over its capacitance limit); clocks pass; flat clock check: insertion 5.657 ns, skew 0.682 ns at ss; scan simulation passes. The ECO had looked the nand2_1 up by its timer name, which the database escapes, and so never sized it; the flow's constraints time APB inputs on pclk alone; not kept
   * - core-g22
     - scd_core
     - core-g21's route; the ECO sizes drivers found through the timer's names, keeps a setup margin of 0.05 ns, adds the shift mode's minimum budget on clk to the APB inputs for hold, and runs a third round; GDS
     - +0.042 (sign-off)
     - 0
     - -0.013 (sign-off, shift at ff)
     - 0 after 18 rounds
     - 0 after each round
     - 303,246 um2 of cells by sign-off's count
   * - signoff-core-g22
     - scd_core
     - ``signoff run --record`` in full on core-g22
     - +0.042 (extracted)
     - 0
     - -0.013 (shift at ff, apb_wdata[3] to u_regs/reg_lane_enable[3]_reg)
     - not applicable
     - DRC, LVS, routing and antennas pass
     - SIGNOFF FAIL: slack (that one hold path in shift); electrical open (u_round_buffer/u_high/u_sram/dout0[4] at 27.81 fF against 27.56 fF, no slew pin); flat timing: setup -0.027 ns at ss on u_ingest/syn_ready_reg, hold -0.001 ns in shift at ff; the flow's constraints take the APB inputs off every path to clk, so the added budget changed nothing, and the timer's list of violators left out the SRAM pin, whose miss is below its rounding; not kept
   * - core-g23
     - scd_core
     - core-g21's route; the ECO also adds the pin that the timer's list of violators leaves out, keeps only the setup exception on APB inputs to clk for the hold repair, and keeps a setup margin of 0.1 ns; GDS
     - +0.067 (sign-off)
     - 0
     - +0.080 (sign-off, shift at ff)
     - 0 after 18 rounds
     - 0 after each round
     - 303,293 um2 of cells by sign-off's count
   * - signoff-core-g23
     - scd_core
     - ``signoff run --record`` in full on core-g23, with the pending row for electrical taken out
     - +0.067 (extracted; +7.353 in shift)
     - 0
     - +0.080 (ff)
     - not applicable
     - DRC, LVS, routing and antennas pass
     - SIGNOFF PASS, 30 checks; port skew 0.295 ns, clock pins 105.5 ps at tt, IR drop 0.056%; an earlier full run on the same database failed only on the pending row that nothing failed under, and stopped in DRC when the disk filled; flat clock check: insertion 5.657 ns, skew 0.682 ns at ss (pass), clock slew 4,698 tree pins over 150 ps at ss (fail); flat timing: setup -0.002 ns at ss on u_ingest/syn_ready_reg, hold +0.080 ns; scan simulation passes; not kept, since flat timing missed
   * - core-g24
     - scd_core
     - core-g23 with the ECO's setup margin at 0.15 ns; the three rounds rerun on core-g21's route; GDS
     - +0.120 (sign-off)
     - 0
     - +0.080 (sign-off, shift at ff)
     - 0 after 18 rounds
     - 0 after each round; the third round changed nothing
     - 303,313 um2 of cells by sign-off's count, 19,201 of the core's own cells
   * - signoff-core-g24
     - scd_core
     - ``signoff run --record`` in full on core-g24
     - +0.120 (extracted; +7.353 in shift)
     - 0
     - +0.080 (ff)
     - not applicable
     - DRC, LVS, routing and antennas pass
     - SIGNOFF PASS, 30 checks; port skew 0.295 ns, clock pins 105.5 ps at tt, IR drop 0.056%, coverage 100% of lines and 99.7% of branches, mutants 90% and 100%; flat timing: setup +0.050 ns at ss, hold +0.080 ns at ff, in every mode; flat clock check: insertion 5.657 ns, skew 0.682 ns at ss (pass), 4,698 tree pins over 150 ps at ss (fail); scan simulation and utilization checks pass; the stricter chain trace finds 50 passes between region trees without a lockup latch (runs record Lockup latches between the core's region trees); kept
   * - core-g25
     - scd_core
     - core-g24 with a lockup latch added by the tree stage wherever a chain changes quarter (50), clocked by its region tree, then by its launching flop's leaf
     - -0.180 (tree stage)
     - -0.636
     - -0.155 (tree stage)
     - 282, then 293 after 100 extra iterations (GRT-0116)
     - not run
     - failed at global route, both times; not kept
   * - core-g26
     - scd_core
     - chains stitched after the timing-driven placement, the tree stage's latches for what legalization moved (10), GDS
     - -0.200 (global route)
     - -0.607
     - +0.053 (global route)
     - 0 after 5 extra iterations
     - 0
     - 18 lockup latches; flat timing +0.128 ns setup at ss, +0.082 ns hold at ff; flat clock check: insertion 5.667 ns, skew 0.665 ns at ss; scan simulation passes with the stricter trace; not kept
   * - signoff-core-g26
     - scd_core
     - ``signoff run --record`` in full on core-g26
     - +0.188 (extracted; +7.353 in shift)
     - 0
     - +0.078 (shift at ff)
     - not applicable
     - DRC, LVS, routing and antennas pass
     - SIGNOFF FAIL: crossings (the entry for chain 0's pclk end matched nothing, as the chain now ends in the clk domain), electrical (three pins of a tree twin's 443 um net at 0.55 ns at ss, limit 0.5), clocks (u_mask_store/u_bank2/rdata0_q[27]_reg/CLK at 152.32 ps at tt, 0.232 ns at ss); port skew 0.429 ns, 301,552 um2 of cells, 2,208 mm of wire (2,256 on core-g24); not kept
   * - core-g27
     - scd_core
     - core-g26 with the ECO's clock leaf split from 0.22 ns at ss and a clkbuf_16 on a row halfway along a tree net with one load over the slew limit
     - not read
     - not read
     - not read
     - 0 after 5 extra iterations
     - 0
     - flat clock check: insertion 6.380 ns, skew 1.379 ns at ss (fail), as the repeater's row lay off the path round an SRAM; not kept
   * - signoff-core-g27
     - scd_core
     - ``signoff run`` on core-g27, stopped once its slack and electrical checks had failed
     - not read
     - not read
     - -0.025 (func at ff, u_round_buffer/u_high/rdata1_q[20]_reg/Q to rdata1_q[17]_reg/SCD)
     - not applicable
     - not run
     - FAIL: slack (that hold path at ff and tt), electrical (the twin's diodes at 0.559 ns at ss); the flow stays core-g24's (runs record Lockup latches between the core's region trees); not kept
   * - core-g28
     - scd_core
     - core-g26's stitch after the timing-driven placement, with a region tree of its own for each gap between stacked SRAMs, no core chain ending on a pclk flop, and the ECO's clock leaf split from 0.22 ns at ss; GDS
     - +0.336 (sign-off)
     - 0
     - +0.049 (sign-off, shift at ff)
     - 0 after 9 extra iterations
     - 0 after each round
     - 301,240 um2 of cells by sign-off's count, 19,201 of the core's own cells; 14 lockup latches
   * - signoff-core-g28
     - scd_core
     - ``signoff run --record`` in full on core-g28
     - +0.336 (extracted; +7.408 in shift)
     - 0
     - +0.049 (shift at ff; +0.051 in func and bist)
     - not applicable
     - DRC, LVS, routing and antennas pass
     - SIGNOFF PASS, 30 checks; port skew 0.217 ns, clock pins 114.87 ps at tt, IR drop 0.056%, coverage 100% of lines and 99.7% of branches, mutants 90% and 100%, 2,207 mm of wire; flat timing: setup +0.252 ns at ss, hold +0.061 ns at ff; flat clock check: insertion 5.657 ns, skew 0.680 ns at ss (pass), 4,674 tree pins over 150 ps at ss (fail); scan trace and shift simulation pass with 14 lockup latches; kept
   * - core-g29
     - scd_core
     - core-g28 with the ``clk`` pin under the channel in front of the lanes' clock pins (x 912.88 to 922.88 um on the south edge, from 204.4 um); GDS
     - +0.216 (sign-off)
     - 0
     - +0.082 (sign-off, shift at ff)
     - 0 after 6 extra iterations
     - 0 after each round
     - 301,032 um2 of cells by sign-off's count; 15 lockup latches; flat timing +0.100 ns setup at ss, +0.080 ns hold at ff; flat clock check: insertion 5.324 ns, skew 0.721 ns at ss (pass), 4,683 tree pins over 150 ps at ss (fail); scan trace and shift simulation pass; not kept
   * - signoff-core-g29
     - scd_core
     - ``signoff run`` in full on core-g29
     - +0.216 (extracted)
     - 0
     - +0.082 (shift at ff)
     - not applicable
     - DRC, LVS, routing and antennas pass
     - SIGNOFF FAIL: electrical (u_commit/wire10997/A 0.6985 ns and a diode on its net at ss, limit 0.5), a clkbuf_16 repair buffer in the channel between lanes 1 and 2 driving a buf_6 725 um away across lane 2, which the ECO's long-net split passed over because it left every clkbuf_16 to the twins; port skew 0.183 ns, clock pins 105.17 ps at tt; not kept
   * - core-g30
     - scd_core
     - core-g29 with the tree stage's twins from 0.15 ns at ss in up to six rounds (core-t1)
     - -0.046 (global route)
     - -0.064
     - +0.050 (global route)
     - 0
     - not run
     - skew over every sink 0.804 ns at ss on the global route (0.703 ns on core-g29), the core's flops 5.097 to 5.602 ns; stopped in detailed routing; not kept
   * - core-t5
     - scd_core
     - tree stage trial on core-g32's placement: inverter pairs (clkinv_8 and clkinv_16) every 450 um on the trunks in place of clkbuf_16 every 700 um
     - -0.623 (tree stage)
     - -3.247
     - +0.044 (tree stage, ff)
     - not run
     - not run
     - 428 of 3,663 core tree pins over 0.150 ns at ss on the placement estimate (core-g32: 474 of 3,503), none on the trunks; every sink 0.14 to 0.15 ns later; not kept
   * - core-t6
     - scd_core
     - core-g32's placement with the tree stage's twins from 0.20 ns in up to six rounds; global route
     - -1.150 (global route)
     - -6.885
     - +0.055 (global route, ff)
     - not read
     - not run
     - 506 of 3,564 core tree pins over at ss on the global route (core-g32: 520 of 3,508), the core's flops 4.987 to 5.514 ns, skew 0.830 ns over every sink; not kept
   * - core-g31
     - scd_core
     - core-g29's route with the ECO's long-net split taken to signal nets that a clkbuf_16 repair buffer drives
     - not read
     - not read
     - not read
     - 0 after 6 extra iterations
     - not read
     - u_commit/wire10997/A went from 0.70 to 0.86 to 1.05 ns at ss over the ECO's rounds, since the split's buffer, put halfway along an L path that crossed lane 2, landed in a lane channel beside its driver; sign-off not run; not kept
   * - core-g32
     - scd_core
     - core-g29's route with the ECO's long-net split on every signal net, its buffer halfway along an L or Z path that keeps off the blocks; GDS
     - +0.227 (sign-off)
     - 0
     - +0.082 (sign-off, shift at ff)
     - 0 after 6 extra iterations
     - 0 after each round
     - 301,075 um2 of cells by sign-off's count, 19,201 of the core's own cells; 15 lockup latches; the ECO's third round found no slew miss
   * - signoff-core-g32
     - scd_core
     - ``signoff run --record`` in full on core-g32
     - +0.227 (extracted; +7.451 in shift)
     - 0
     - +0.082 (shift at ff; +0.082 in func and bist)
     - not applicable
     - DRC, LVS, routing and antennas pass
     - SIGNOFF PASS, 30 checks; port skew 0.183 ns, clock pins 105.17 ps at tt, IR drop 0.056%, coverage 100% of lines and 99.7% of branches, mutants 90% and 100%, 2,211 mm of wire; flat timing: setup +0.111 ns at ss, hold +0.080 ns at ff; flat clock check: insertion 5.324 ns, skew 0.721 ns at ss (pass), 4,683 tree pins over 150 ps at ss (fail); scan trace and shift simulation pass with 15 lockup latches, floorplan and scan rules clean; kept
   * - rebuild-ca72320
     - both
     - ``make -k signoff`` from a clean clone of commit ca72320 (lane-g3's and core-g28's flow) in an empty build folder
     - +0.274 lane, +0.336 core (sign-off)
     - 0
     - +0.085 lane, +0.049 core
     - as lane-g3 and core-g28
     - DRC, LVS, routing and antennas pass at both levels
     - SIGNOFF PASS at both levels, and sign-off's record check found every recorded figure of lane-g3 (16) and core-g28 (18) again; the project's checks as on core-g28 (only the clock slew at ss fails); 118 minutes on this machine
   * - lane-g3r
     - scd_lane
     - ``make lane gds-lane`` with the default tree (``LANE_TREE=tool``) on the stage scripts that add the slew tree option, from lane-g3's placement
     - +0.195 (global route)
     - 0
     - +0.097 (global route, ff)
     - 0
     - 0 after the ECO
     - the final netlist and DEF, the views for the core and the ECO database identical to lane-g3's, the GDS identical apart from its timestamps; the ECO counted 1,050 tree pins over 150 ps at ss on the extraction; 41 minutes of stages; kept
   * - rebuild-7b8a5b9
     - both
     - ``make -k signoff`` from a clean clone of commit 7b8a5b9 (lane-g3's and core-g32's flow) in an empty build folder
     - +0.274 lane, +0.227 core (sign-off)
     - 0
     - +0.085 lane, +0.082 core
     - as lane-g3 and core-g32
     - DRC, LVS, routing and antennas pass at both levels
     - SIGNOFF PASS at both levels, with every recorded figure of lane-g3 (16) and core-g32 (18) found again; the final netlists of both levels and the core's final DEF are identical to those of lane-g3 and core-g32, so core-g32's stage-by-stage reruns equal a clean build; the project's checks as on core-g32 (only the clock slew at ss fails); 120 minutes on this machine
   * - lane-s1
     - scd_lane
     - tree stage, lane-t8's tree with a 62 fF trunk budget
     - not read
     - not read
     - not read
     - not run
     - not run
     - 11 trunk buffers for 8, balancing target 3.683 ns for 3.231 (estimate); stopped
   * - lane-s2
     - scd_lane
     - global route, lane-t8's tree with double spacing on the 157 nets that feed only buffers and gates
     - not reached
     - not reached
     - not reached
     - 0 after 47 extra iterations
     - not run
     - the incremental route after the first repair had not ended after 20 minutes (``GRT-0273`` on 17 nets); stopped
   * - lane-c1
     - scd_lane
     - tree stage, two gate clones where a gate has more than 60 registers in an eighth
     - not read
     - not read
     - not read
     - not run
     - not run
     - 98 clones, 25 ungated groups and 11 trunk buffers (18 and 8), balancing target 3.617 ns for 3.231; not kept
   * - lane-g4
     - scd_lane
     - ``make LANE_TREE=slew gds-lane`` and ``make lane``, lane-t8's tree with double spacing on the 8 trunk nets that feed only clkbuf_16 over 150 um
     - +0.150 (global route)
     - 0
     - +0.057 (global route, ff)
     - 0
     - 0 after the route (three antenna rounds, about 70 minutes) and after the ECO (17 nets, one antenna round, about 35 minutes)
     - 18 of 4,539 tree pins over 150 ps at ss on the final extraction, worst 0.161 ns (lane-t8: 42); register clock pins 3.137 to 3.547 ns from the lane pin; 172,639 um2, 43.7%; kept
   * - signoff-lane-g4
     - scd_lane
     - ``signoff run`` in full on lane-g4, modes func, bist, shift
     - +0.239
     - 0
     - +0.072 (ff)
     - not applicable
     - DRC and LVS pass, equivalence on the gate clones passes
     - SIGNOFF PASS once recorded (the first run failed only its record check against lane-g3's area, power and wire length); clock pin slew 100.8 ps at tt, 4.61 mW (3.61 mW in the clock tree)
   * - core-s1
     - scd_core
     - tree stage and global route on core-g32's placement: slew-bound region trees, pair trunks and the equal-arm lane feed of pairs
     - -0.797 (global route)
     - -4.589
     - +0.061 (ff)
     - 0
     - not run
     - lane clock pins 2.563 to 2.587 ns (core-g32: 2.241 to 2.276); root net 209 fF at 0.328 ns, taps 163 fF; not kept
   * - core-s3
     - scd_core
     - as core-s1 with the lane feed as a budgeted tree of pairs and a fan-out at the root
     - -0.512 (global route)
     - -3.045
     - +0.051 (ff)
     - 0
     - not run
     - 15 of 3,785 core tree pins over 150 ps at ss; lane clock pins 2.010 to 2.075 ns
   * - core-s4
     - scd_core
     - as core-s3 with a pclk pin buffer, SRAM chains from their joining buffer, fan-outs of two and each buffer below a region head as a branch
     - +0.153 (global route)
     - 0
     - +0.066 (ff)
     - 0
     - not run
     - 5 of 4,060 core tree pins over 150 ps at ss (0.1505 ns at most); lane clock pins 1.985 to 2.061 ns
   * - core-s5
     - scd_core
     - as core-s4 with a 65 fF level budget (the flow)
     - -1.222 (global route)
     - -6.964
     - +0.059 (ff)
     - 0
     - not run
     - no core tree pin over 150 ps (0.141 ns at most); setup on the ``syn_`` input paths to u_ingest, where the repair removed 11 of the 13 clkbuf_1 that core-s4's removed 18
   * - core-g33
     - scd_core
     - ``make gds-core`` on lane-g4's views, from synthesis, with core-s5's trees
     - -0.474 (global route)
     - -3.576
     - +0.056 (global route, ff)
     - 0
     - 0
     - flat clock check: 72 tree pins over 150 ps at ss (the lanes' 18 each), insertion 5.441 ns, skew 0.514 ns; flat hold -0.045 ns at u_ingest/syn_ready_reg in every mode
   * - signoff-core-g33
     - scd_core
     - ``signoff run`` in full on core-g33
     - +0.141
     - 0
     - -0.007 (shift, ff)
     - not applicable
     - DRC and LVS pass
     - SIGNOFF FAIL on slack only: hold/shift/ff_n40C_1v95 -0.006584 ns, syn_round[6] to u_ingest/syn_ready_reg/D, one endpoint
   * - core-g34
     - scd_core
     - core-g33's route through the ECO again, with hold leftovers mended up to 0.10 ns by buf_1 on their short path
     - not measured by the flow
     - not measured by the flow
     - not measured by the flow
     - 0
     - 0
     - flat timing setup +0.084 ns, hold +0.072 ns in every mode; flat clock check as core-g33; scan shift through all chains and the reset simulation pass; kept
   * - signoff-core-g34
     - scd_core
     - ``signoff run --record`` in full on core-g34, on signoff-lane-g4
     - +0.131
     - 0
     - +0.097 (ff); shift +7.293 / +0.101
     - not applicable
     - DRC, LVS, routing and antennas pass
     - SIGNOFF PASS; clock latency 4.924 ns, skew 0.515 ns, port skew 0.231 ns, clock pin slew 84.0 ps at tt; 306,920 um2 of own cells, 108.41 mW (core-g32: 93.06 mW)
   * - lane-p1
     - scd_lane
     - tree stage and global route apart from the flow (four threads), lane-g4's placement, with the trial patch of lane-g5 (trunk pairs, the twin rule's best cut)
     - +0.100 (global route)
     - 0
     - +0.094 (global route, ff)
     - 0
     - not run
     - balancing target 2.964 ns (lane-g4: 3.231); 47 tree pins over 125 ps after balancing on the estimate (71), 48 over 150 ps at global route (57); register clock pins 2.677 to 3.338 ns at global route (2.920 to 3.775)
   * - lane-g5
     - scd_lane
     - ``make lane gds-lane`` with ``runs/trials/lane_g5.patch`` applied, from lane-g4's placement
     - +0.100 (global route)
     - 0
     - +0.094 (global route, ff)
     - 0
     - 0 after the route (three antenna rounds, about 95 minutes) and after the ECO (23 nets, 3 clock nets cut, one antenna round, about 53 minutes)
     - 6 of 4,431 tree pins over 150 ps at ss on the final extraction, worst 0.170 ns (lane-g4: 18, 0.161); register clock pins 2.822 to 3.142 ns from the lane pin (3.137 to 3.547); not kept
   * - signoff-lane-g5
     - scd_lane
     - ``signoff run --record`` in full on lane-g5; the recorded rows were put back to lane-g4's afterwards
     - +0.470
     - 0
     - +0.099 (ff)
     - not applicable
     - DRC, LVS, routing and antennas pass
     - SIGNOFF FAIL on electrical alone: the ECO's clkbuf_1 ``load_slew1697`` drives 113.2 fF (limit 81.49) and 2.071 ns reach ``_2980_/B`` (limit 1.5); 4.479 mW, 173,180 um2 of cells; every other item passes
