Diode rounds on routed wires
============================

Both levels repair antennas twice: on the global route, where the repair
places diodes before any wire is drawn, and again on the detailed wires,
where nets over the ratio get a diode and a new route. On the lane laid out
for 50%, the second kind made the detailed router start over. lane-g7's
route reached zero violations at its 35th iteration, and after its first
diode round (321 diodes, one repair iteration) the router began again at
25,725 violations.

First attempt
-------------

The ECO route record had found that the incremental global route opens
every net whose wires cross a full gcell, and that locking the unchanged
cells keeps legalization to the new ones. We took both into the diode round
(``flow/common/antenna_round.tcl``): every placed cell locked, the diodes'
nets routed on infinite capacity with congestion allowed, and the spacing
rule of nets that keep their wires lifted for the route. On the flow's stock
``gcd`` route with a tight ratio margin (2 and 5 diodes) no cell moved and
only the diode nets lost their wires.

On the designs it did not help the lane and hurt the core::

    lane-g8a  [INFO ANT-0002] Found 67 net violations.
              [INFO GRT-0015] Inserted 226 diodes.
              [INFO DRT-0199]   Number of violations = 20636.
    core-g37a [INFO ANT-0002] Found 87 net violations.
              [INFO GRT-0015] Inserted 227 diodes.
              [INFO DRT-0199]   Number of violations = 6873.
              ... 1586 after 20 iterations, shorts on met2 to met5

Only 14 cells were moved by the diodes' legalization in lane-g8a, so the
rewiring does not come from placement. In the core, infinite capacity sent
the diode nets' guides across the SRAMs' and lanes' blockages and the met5
grid, which the detailed router could not follow.

Second attempt
--------------

The route stage then only reported its antennas, and the ECO stage placed
the diodes at its start, so that they were routed by the first detailed
route of a session (lane-g8b). The route was clean after 67 minutes with 67
nets over the ratio; the ECO's diodes gave the same picture::

    eco: 77 nets routed again
    [INFO GRT-0015] Inserted 217 diodes.
    eco: 204 nets without wires after the diode round
    [INFO DRT-0199]   Number of violations = 25214.
    [ERROR DRT-1231] Pin u_grow/_06312_/A does not have access point

A probe on lane-g8b's route (``repair_antennas`` with and without the cells
locked) placed all 226 diodes on the site grid, moved no cell and left
``check_placement`` clean, with 205 nets without wires. So the count does
not come from the placement or from the session: the nets over the ratio
are long, and the router draws each one again from scratch through a lane
whose tracks are 77% used, where its first pass shorts every wire it
crosses.

Third attempt
-------------

Diodes at the global route with a ratio margin of 60 in place of 30, so that
few nets would be over the ratio after the route, put in 3,086 diodes in the
first repair iteration and over 5,300 before the stage was stopped, about
3.8% of the lane's core area, far past the utilization band.

A probe on lane-g8b's route then took the repair apart. A diode placed
beside each of the 80 pins over the ratio, legalized with every other cell
locked, with only the 67 nets that gained a diode opened and their global
route guides kept, gave::

    [INFO DRT-0199]   Number of violations = 1951.
    [INFO DRT-0199]   Number of violations = 336.
    [INFO DRT-0199]   Number of violations = 279.

and 4 nets over the ratio on that unfinished route. With the diodes joined
to their nets and no wire opened, the router left them unconnected (0
violations, 67 nets still over the ratio), so a net that gains a diode has
to be drawn again. repair_antennas does more than that to the routed lane,
which we did not trace further.

Fix
---

* Lane: the route stage reports its antennas, and the ECO stage runs its
  own diode round (``scd::diode_round`` in ``flow/common/antenna_round.tcl``)
  before its route, and again after it for nets that its route brings over
  the ratio. The global route keeps its margin of 30.
* Core: the round (``flow/scd_core/routed_antennas.tcl``) locks the placed
  cells and allows congestion, but keeps the grid's capacity. In core-g37
  the three rounds began at 2,901, 149 and a few violations and each ended
  clean (227, 42 and 14 diodes), 0 nets over the ratio after the route.
