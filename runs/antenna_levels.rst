Antennas across the lane's edge
===============================

A measurement of core-g40's GDS that counts the metal and gates inside the
lanes, and a driver or diode only from the metal that joins it, found five
core nets into lane inputs over the side-area ratio of 400 on met3, all on
the first repeater south of the round load muxes:

.. list-table::
   :header-rows: 1

   * - lane pin
     - GDS measurement of core-g40
     - core's wire alone, placed abstract (route, probe-g40-route)
     - lane and core summed (route, probe-g40-route)
   * - ``u_lane2/rnd_data[35]``
     - 566
     - 248.57
     - 544.20
   * - ``u_lane2/rnd_data[37]``
     - 537
     - 247.01
     - 523.61
   * - ``u_lane2/rnd_data[34]``
     - 519
     - 223.22
     - 506.09
   * - ``u_lane2/rnd_data[32]``
     - 490
     - 241.39
     - 495.05
   * - ``u_lane2/rnd_data[0]``
     - 487
     - 7.00
     - under 400

Sign-off and the flow's own ``check_antennas`` passed these nets.

Cause
-----

The core is laid out on the placed lane's abstract, and its antenna repair
sees a lane input only through the gate area that the abstract gives it.
After placement every lane input drives a port buf_4 (0.2475 um2), and the
abstract gave that area. The lane's hold repair later puts a
dlygate4sd3_1 (0.126 um2) in front of many of these buffers, so the routed
lane has half the gate behind the pin that the core's check assumed. The
core's met3 wire into ``u_lane2/rnd_data[35]`` read 248.57 on the placed
figure and about 488 on the routed gate. The lane's own wire behind the pin
(up to 67.62 on met3 at ``rnd_data[34]``) adds to it, and neither level's
check sees the other's metal.

We reproduced core-g40's route from its commit (probe-g40-route, the same
flow up to detailed routing, 6 threads) and read both levels with
``check_antennas -verbose``. ``rnd_data[0]`` is short on this route, so its
excess comes from core-g40's ECO rounds, which the probe did not run.

Fix
---

- The placed lane's abstract now gives every input 0.06 um2, under the
  smallest gate that the lane can place behind a pin, so the core's repair
  judges its wire against less gate than the lane will have
  (``LANE_PLAN_INPUT_GATE_AREA`` in the Makefile). The routed abstract
  keeps the true gate areas.
- ``make antenna-levels-check`` writes the checker's report of every lane
  input net in the routed lane and of every core net into a lane input,
  then sums the two on met3 and above, the core's ratio scaled from the
  abstract's gate area to the smallest gate on the lane's net, against the
  larger of the two limits. On probe-g40-route it fails on 7 pins, worst
  544.20 at ``u_lane2/rnd_data[35]``, and its cases in
  ``tests/cases/checks`` fail on the old abstract figure, on lane metal over
  its share, on an unread line and on a missing report.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - core's repair at global route
     - worst lane pin, lane and core summed
   * - probe-g40-route (abstract 0.2475 um2 at ``rnd_data``)
     - 741 violations at first, 0 after
     - 544.20 against 400 (7 pins over)
   * - core-g41 (abstract 0.06 um2), checks-g41
     - 742 violations at first, 0 after
     - 237.68 against 400 at ``u_lane1/rnd_data[13]``, met3 (0 pins over)

What was not checked
--------------------

- The sum takes the core's and the lane's worst piece on each layer
  together, which is exact for an input with one gate and conservative
  otherwise. Cut layers are summed the same way.
- The SRAMs' inputs carry 0.06 um2 from their run-time LEF copies, and
  their own metal behind the pin is not known. No GDS measurement of the
  SRAM pins was made here.
- No GDS-level antenna run of the whole core with the lanes' metal was
  made. The figures above come from the checker's reports of both
  databases. Sign-off's own antenna check passed on core-g41
  (signoff-core-g41), as it did on core-g40.
