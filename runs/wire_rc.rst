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
