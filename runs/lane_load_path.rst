The lane load path (review row L24)
===================================

Flat timing of core-g35b, built on the trial lane tree of lane-g5b, failed
setup in func by 0.274 ns on the path of review row L24. The lane registers
came 0.3 to 0.4 ns earlier than on lane-g4, and the core's side of the path
was already far over the lane's input budget::

    func.slow FAIL setup: func at ss_100C_1v60, WNS -0.274 ns, TNS -0.337 ns, 2 endpoints failing, worst at u_lane0/sts_busy_reg/D

On core-g34 the data leaves ``u_commit/lane_idle[0]_reg/Q`` at 6.31 ns and
reaches ``u_lane0/rnd_valid`` at 14.18 ns. Two things make it long:

- Placement put ``lane_idle[0]`` beside lane 0, while the round load gates
  that read it, and drive ``rnd_valid``, sit beside the ingest register
  1.1 mm further south. The path went down to the gates and back up.
- The slew repair of the placement stage buffers the 1.4 mm from the gates
  to lane 0 with a buf_6 or clkbuf_2 about every 50 um, 25 to 29 of them at
  0.22 ns each. The timing repair, which took the same distance down in
  three clkbuf_16 and buf_12 stages (0.75 ns), does not undo that chain.

The core's own timing on the lane's Liberty read +0.013 ns on this path on
core-g35b (final, ss), so no repair stage of the core saw it as critical,
while the flat timing with both netlists and both SPEF files read it
0.287 ns worse.

Fix
---

Both changes are in the core's placement stage and find their objects by
connection, not by name:

- After the first placement, the register that each lane's ``rnd_ready``
  sets goes onto the gate that drives that lane's ``rnd_valid``, and it is
  locked through the timing-driven placement, whose buffers on its nets
  would otherwise keep them where it was. ``rnd_ready`` now makes the one
  long trip, to a register's input.
- After legalization, the buffers between each lane's ``rnd_valid`` pin and
  its driving gate are taken out, and a buf_16 goes every 300 um along the
  way.

Runs of the placement stage led there (arrival at ``u_lane0/rnd_valid``
with ideal clocks, placement parasitics, ss). core-l24a to core-l24c and
core-l24e ran the stage alone in a separate folder on six or seven
threads; core-l24a to core-l24c on core-g35b's floorplan and lane-g5b's
views, core-l24d and core-l24e on the floorplan of the first core-g36 run
and lane-g6's first-round views. core-l24d is that run's own placement
(``make gds-core``, twelve threads), stopped in its tree stage once the lane
changed again.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - arrival (ns)
     - slack (ns)
   * - core-g35b
     - none
     - 9.62
     - -0.23
   * - core-l24a
     - register moved after the timing-driven placement
     - 9.45
     - -0.07
   * - core-l24b
     - as core-l24a, and the chain's 45 buffers given by name to
       ``remove_buffers`` before the timing repair
     - 11.34
     - -1.95
   * - core-l24c
     - register moved and locked before the timing-driven placement, the
       chain's 25 cells (counted first) given to ``remove_buffers``
     - not read
     - not read
   * - core-l24d
     - as core-l24c, the chain taken out by database calls before the
       timing repair
     - 9.48
     - -0.10
   * - core-l24e
     - as core-l24d, and then buf_16 repeaters every 300 um after
       legalization
     - 5.24
     - +4.41

In core-l24a the timing-driven placement's buffers on the register's
output stayed beside lane 0, so the path still went there and back. In
core-l24b and core-l24c ``remove_buffers`` reported 5,228 and 5,213
buffers removed, every buffer of the core, although it was given 45 and
25. The same call on a saved placement removed only the 30 cells that it
was given. The cause was not found, so the flow takes the chain out with
database calls. In core-l24d the timing repair found 31 endpoints to mend
and inserted 6 buffers in all, and the slew repair after legalization put
the 50 um chain back. core-l24e is the flow's placement stage as it stands.

Result
------

In core-g36, built from synthesis on lane-g6's views, the placement moved
the four registers and replaced 21 chain buffers by 14 buf_16 repeaters.
The core's timing on the final extraction and the lane's Liberty (ss,
propagated clocks) now reads::

    Startpoint: u_commit/waiting[29]_reg
    Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk)
              0.000    4.874 ^ u_commit/waiting[29]_reg/CLK (sky130_fd_sc_hd__sdfrtp_1)
              0.158    8.051 ^ u_commit/_5308_/Y (sky130_fd_sc_hd__o31ai_4)
              0.223   10.156 ^ u_lane0_rnd_valid_repeater_5/X (sky130_fd_sc_hd__buf_16)
              0.006   10.163 ^ u_lane0/rnd_valid (scd_lane)
                        3.879   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - core-g34
     - core-g35b
     - core-g36
   * - arrival at ``u_lane0/rnd_valid``
     - 14.18 ns (flat)
     - 13.76 ns
     - 10.16 ns
   * - core's slack on that pin (lane's Liberty)
     - not read
     - +0.013 ns
     - +3.879 ns
   * - flat setup in func at ss
     - +0.084 ns
     - -0.274 ns
     - +0.270 ns (``u_peeler/carry[136]_reg``)

The arrival is about 5.1 ns after lane 0's latest register clock (5.05 ns
in the flat clock check), inside the lane's 6.0 ns input budget. The
gates between the registers and the repeaters still take about 2.4 ns,
with three placement buffers among them, and a buf_1 of the slew repair
sits between the gate and the first repeater. The proposed core check of
each lane input against its budget is not written, so the other inputs
are covered by flat timing alone.
