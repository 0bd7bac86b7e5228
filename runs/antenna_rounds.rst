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

Fix
---

* Core: the round (``flow/scd_core/routed_antennas.tcl``) locks the placed
  cells and allows congestion, but keeps the grid's capacity. In core-g37
  the three rounds began at 2,901, 149 and a few violations and each ended
  clean (227, 42 and 14 diodes), 0 nets over the ratio after the route.
* Lane: the route stage only reports its antennas, and the ECO stage places
  the diodes at its start, so that they are routed by the first detailed
  route of a session. The ECO's route, the first in its session, began at
  368 violations after opening 29 nets on lane-g6's route.

What stays unexplained is why the lane's router, called a second time in the
same session, begins near its first count while the core's does not. It was
not probed further, for want of a routed lane to probe on.
