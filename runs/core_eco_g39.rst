Core ECO on the mended register file
====================================

The register file's mend (the ``presetn`` release flips the settings toggle
on the edge on which ``apb_ready`` rises) went into a new layout run of the
core from synthesis, at the same outline and with the same lane (lane-g8c,
whose RTL did not change). The first layout, core-g39a, routed clean, but
sign-off failed on setup and on slew (probe-core-g39)::

    FAIL  electrical   25 of 28 items passed, 97 s
            fail slew/func/ss_100C_1v60: 13 pins over; worst ANTENNA_1710/DIODE 0.692 ns (at most 0.5), ANTENNA_1708/DIODE 0.692 ns (at most 0.5)
    FAIL  slack        64 of 66 items passed, 98 s
            fail setup/func/ss_100C_1v60: -0.18448 ns (at least 0), cor_ready to u_peeler/cor_round[1]_reg/D; 20 of 5436 endpoints miss, by 1.942 ns in all

Every other check passed, DRC and LVS included. Both misses come from the
flow, not from the RTL change, and each has its own cause.

Hold buffers on the ``cor_ready`` paths
---------------------------------------

The failing paths run from ``cor_ready`` through 15 ``hold_leftover``
buffers to the peeler's ``cor_round`` and ``cor_data`` registers. The tree
stage mends hold leftovers on placement parasitics with a buf_1 a round, and
its log shows one or two misses left in each of ten rounds. Once routed and
extracted, the chain's 0.79 ns at ff gave hold +0.62 ns through it, while
setup at ss was -0.23 ns. The ECO's ``repair_timing -setup`` may not remove
buffers, since hold buffers would go, so three rounds left it as it was
(RSZ-0075 on the peeler's drivers)::

    Startpoint: cor_ready (input port clocked by clk)
    ...
      0.191   12.790 v u_peeler/hold_leftover15262/X (sky130_fd_sc_hd__buf_6)
    ... 13 more hold_leftover buffers ...
      0.232   15.320 v u_peeler/hold_leftover15300/X (sky130_fd_sc_hd__clkbuf_2)
    ...
                                    -0.087   slack (VIOLATED)

The ECO now takes hold buffers out of each path short of setup while hold
through them keeps 0.15 ns at ff, tt and ss. The resizer refuses buffers on
nets with extracted parasitics (RSZ-0097), so the script moves each one's
loads to its input net. A trial of this step on core-g39a's database before
its third round took 8 of them out and setup on the kit's extraction from
-0.23 to +0.17 ns, with hold unchanged at +0.10 ns. In the first ECO round
of the next layout it took the same 8 out, and setup from -0.26 to
-0.06 ns ahead of the round's other repairs.

A long net round the round buffer
---------------------------------

The 13 slew misses sit on one net, ``eco_slew_net15643``, from a buf_16 at
(486, 1133) um to an ``o21ai_0`` of the ingest unit at (478, 1576) um,
beyond the upper round-buffer SRAM, with 12 antenna diodes beside it. The
route took it round the SRAM's east side (262 fF) and its far pins read
0.692 ns at ss. The ECO's long-net step had put that buffer halfway, but its
driver stood inside the SRAM's halo, so every path that the step tried
failed at its first point, and the fallback put the buffer beside the
driver. The step now moves a pin in a halo to the halo's edge before it
searches.

That alone (core-g39b) left the net's far pin at 0.61 ns: with the buffer
halfway round the SRAM, the load lay 436 um from its driver straight
through the SRAM and 555 um from the buffer, so it stayed on the driver. The
step now compares those lengths along the path that keeps off the blocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - core-g39a (probe-core-g39)
     - core-g39 (signoff-core-g39)
   * - setup at ss, sign-off
     - -0.184 ns, 20 endpoints
     - +0.217 ns
   * - hold, sign-off
     - +0.073 ns
     - +0.069 ns
   * - slew over 0.5 ns at ss
     - 13 pins, 0.692 ns
     - none
   * - kit extraction before the third ECO round
     - setup -0.23 ns, hold +0.10 ns
     - setup +0.17 ns, hold +0.10 ns

Not checked: whether the tree stage's hold leftovers should stop earlier,
so that the ECO has fewer buffers to take out. The ECO's own leftover
repair still ran all ten of its rounds in the first ECO round, with one miss
in each of the last five.
