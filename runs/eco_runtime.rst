ECO route of the lane
=====================

The lane's ECO (``flow/scd_lane/eco.tcl``) repairs slew, capacitance, setup
and the clock tree on the kit's extraction of the routed lane, legalizes the
few cells it adds or sizes, and routes the nets it touched with the rest of
the wires in place. In lane-g6 it ran twice (6_3_eco, 6_4_eco) and a sizing
stage followed (6_5_size), because the route of each round gave new wire to
nets that the round had not touched. The logs of lane-g6 (8 threads) give
42, 90 and 7 minutes for the three stages. The first round's route opened
with::

    [INFO DRT-0199]   Number of violations = 2305.
    Viol/Layer         li1   mcon   met1    via   met2   met3   via3   met4
    Short                0      0    809      1    872    100      1    101

although the ECO itself had reopened only 29 nets.

Cause
-----

We probed on copies of lane-g6's ``6_2_route.odb`` and its extraction at ss
and ff, with the stage's own script, stopping it at the detailed route and
counting the nets without wires at each step. After the router's second
iteration, 1,084 of its 1,153 markers touched a net that had no wires when
it started, and the other 69 lay between routed nets, each on a clock trunk
net. Two things open or rewire nets that the ECO does not touch, and an
antenna round doubles the route.

* The incremental global route (``global_route -end_incremental``) removes
  wires. The routed lane's wires fill the global router's grid, so the
  touched nets overflow it, and the router then takes up every net whose
  wires cross an overflowing gcell and routes it afresh. Before the call 76
  nets had no wires (50 of them never have any), after it 164. Of the 114
  open nets, 29 are the ECO's own (including the three nets of a cell that
  ``repair_design`` sized in place, which the ECO's own list missed) and 85
  are congestion neighbours. One of them is ``net870``, the clock gate
  enable whose new wire (652 to 702 fF) failed lane-g6a's sign-off and led to
  the second round. With ``-allow_congestion`` the call opened no neighbour.
* The trunk nets that route at twice the spacing (``clock_spacing``, six nets)
  break their own rule at their pins once their wires are read back from the
  database. lane-g6's route reloaded without any change gave 69 violations at
  the router's first iteration, every one on such a net, and 0 with the rule
  taken off those nets. The router mends them by routing the trunk and its
  neighbours again.
* After a clean route, the antenna repair ran five iterations on detailed
  wires, which the tool warns against (GRT-0121), and the route after it
  began with 1,301 violations and took 18 minutes (32 on 4 threads). Its
  second iteration legalized all 17,195 movable cells, but no cell moved (the
  placements before and after the round compared). Why that route opened
  with so many violations was not probed.

Global route writes guides for every net, not only the touched ones. The
router leaves nets that keep their wires alone in its first three iterations
(``RipUpMode::INCR`` in its source), and from the fourth on it routes the nets
near a violation again along these guides, so the fresh guides matter only
for nets that a violation has already drawn in. The legalization moved only
the new and resized cells (ten cells, at most 34.9 um), and every moved
cell's nets were opened.

Fix
---

* The incremental global route runs with ``-allow_congestion
  -infinite_cap``. With congestion allowed alone, the touched nets detoured
  round the full grid: the two-pin net ``clk_balance_net1172`` came to 64.2 fF
  (21.0 fF in lane-g6) and its driver to 0.310 ns at ss, and 18 tree pins
  ended over 150 ps. On infinite capacity the touched nets get their shortest
  guides and the detailed router finds them room.
* Nets that keep their wires lose their non-default rule for the detailed
  route and get it back after it (eco.tcl and size.tcl).
* The antenna repair takes one iteration a round.
* The ECO's list of changed nets includes cells sized in place, and its count
  is the nets that the detailed route finds open.

The legalization of new and resized cells is one procedure for eco.tcl and
size.tcl (``flow/common/eco_place.tcl``), and it gave the same placement as
before on lane-g6's route and on its 6_4_eco.

Results
-------

Round 1 on lane-g6's route. The two probe columns ran on 4 threads with the
old and the new script, from the same inputs, and the old script gave
lane-g6's figures again. Nets opened counts the nets without wires at the
detailed route, beyond the 50 that never have any (the old script's own log
says 28). Untouched nets rewired counts the nets whose routed geometry
differs from ``6_2_route`` and that neither the ECO nor the antenna repair
reconnected (DEF of each database).

.. list-table::
   :header-rows: 1

   * - figure
     - lane-g6 6_3_eco (8 threads)
     - old script (4 threads)
     - new script (4 threads)
   * - nets opened for the detailed route
     - 114
     - 114
     - 29
   * - violations at the first iteration
     - 2,305
     - 2,305
     - 368
   * - router iterations
     - 13, and 9 after the antenna repair
     - 13, and 9 after the antenna repair
     - 12, no antenna repair needed
   * - detailed route
     - 20.6 + 18.2 min
     - 26.1 + 32.1 min
     - 20.7 min
   * - stage
     - 42.0 min
     - 59.4 min
     - 21.7 min
   * - untouched nets rewired
     - 783
     - 783
     - 255
   * - slew and capacitance violations, extracted
     - 3
     - 3
     - 0
   * - tree pins over 150 ps at ss, extracted
     - 0
     - 0
     - 0
   * - setup at ss, hold at ff, extracted
     - +0.474, +0.070 ns
     - +0.474, +0.070 ns
     - +0.475, +0.076 ns

The old script's three slew violations are ``net870``'s gate pin and two
diodes on that net, at 1.51 ns (702.0 fF). With the new script the net is
rewired too, through its neighbours' violations, and reads 648.4 fF and
1.275 ns (652.4 fF and 1.310 ns on the route).

Two other global route settings were tried with the same script. They route
faster but leave the touched clock nets long.

.. list-table::
   :header-rows: 1

   * - incremental global route
     - first iteration
     - route
     - untouched nets rewired
     - tree pins over 150 ps, worst
   * - ``-allow_congestion``
     - 206
     - 7.2 min, 7 iterations
     - 95
     - 18, 0.310 ns
   * - ``-allow_congestion -congestion_iterations 2``
     - 227
     - 6.2 min
     - 91
     - 4, 0.231 ns
   * - ``-allow_congestion -infinite_cap`` (kept)
     - 368
     - 20.7 min, 12 iterations
     - 255
     - 0, 0.147 ns

Most of the kept route's time is two iterations on stubborn tiles (8.7 and
2.5 minutes) that clear the last 41 violations.

Second round and sizing
-----------------------

On the kit's extraction of the new round 1, a second round with the new
script finds no tree pin over 150 ps and no slew, capacitance or setup
violation. It sizes one balancing buffer that is over its 140 ps threshold
(``clk_balance1317``, clkbuf_2 to clkbuf_4, as lane-g6's second round did)
and reopens its two nets. The sizing stage on the same extraction finds no
driver to size. So the second round keeps only the 10 ps margin of one net,
and the sizing stage has nothing to do.

Not checked
-----------

* No full ``make`` of the lane with the new scripts was run, and no sign-off.
  The figures above are from probes, with the stage script run directly.
* The antenna repair did not run in the new round 1 (no net over the ratio),
  so its one-iteration form is not exercised.
* The core's ECO has the same incremental global route, but on core-g36's
  route it opened no congestion neighbour (229 open nets before the call and
  261 after it, with and without ``-allow_congestion``) and the core has no
  non-default rule, so its scripts are unchanged. The 32 nets that the call
  opens are missing from the core ECO's own count (119); they were not
  identified by name.
* The main route (``route.tcl``) still runs five antenna iterations; in
  lane-g6 its second iteration inserted 20 jumpers and legalized 17,075
  cells, and the route after it began with 17,398 violations. It is left as
  it is, so that the route's stage key stays that of lane-g6.

``remove_buffers`` with a list
------------------------------

The core placement trials core-l24b and core-l24c removed every buffer of the
core. The installed command is a wrapper around ``get_cells $args``, and an
empty set of cells means every buffer. A list given as one argument reaches
``get_cells`` as one pattern, which matches nothing. On core-g36's
``4_place.odb``, three buffers were given in four ways, and the counts are
the command's own report (RSZ-0026).

.. list-table::
   :header-rows: 1

   * - call
     - buffers removed
   * - ``remove_buffers {*}$chosen``
     - 3
   * - ``remove_buffers $chosen``
     - 10,154, after ``instance 'output10675 output10676 output10677' not found``
   * - ``remove_buffers [get_cells $chosen]``
     - 10,154
   * - ``remove_buffers [get_cells $first]``
     - 1

The trial's script was not kept, so which form it used is not known. A list
of cells must be expanded (``{*}``), and a call that finds no cell must not
reach the command.
