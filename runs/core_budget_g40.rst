Core side of the lane budget on the held settings words
========================================================

The register file's second mend (the settings words that the core loads are
held apart from the readable registers, so ``presetn`` alone during a write's
crossing leaves them as they are) went into a new layout of the core from
synthesis, with the same lane (lane-g8c). The same run had to bring the
core's side of the lane port budget back to its earlier figures at least:
on core-g39 the round load inputs missed by -3.402 ns at ss, the commit
output ``msk_valid`` used 1.718 ns more than its share, and the lane test
inputs missed by -0.266 ns at ff (checks-g39), against -2.226 ns, -0.113 ns
and -0.257 ns before.

Causes
------

We read the worst paths of core-g39 on its hand-off SPEF at ss and the
cells' places in its final database:

- ``rnd_data`` is one bus to all four lanes, selected in ``u_commit`` by
  ``read3_valid`` and ``read3_load``. The two select flops stood with the
  read pipeline at (786, 650) um, the muxes at (385 to 770, 1,596) um above
  the round buffer. The select ran 950 um north through seven buffers
  (3.6 ns from the flop's clock pin to the mux), and the bus ran 1.2 mm
  south to lane 3 through eight small buffers (3.2 ns)::

      5.211 ^ u_commit/read3_valid_reg/CLK (sky130_fd_sc_hd__sdfrtp_2)
      6.052 ^ u_commit/read3_valid_reg/Q
      ... 7 buffers ...
      9.967 ^ u_commit/_5377_/Y (sky130_fd_sc_hd__nand2_4)
     10.494 v u_commit/_5378_/Y (sky130_fd_sc_hd__o21ai_4)
      ... 8 buffers ...
     13.743 v u_lane3/rnd_data[13] (scd_lane)

- The commit arbitration (``commit_grant`` and ``commit_last`` with 30
  gates) stood west of the stack with the read pipeline, at about
  (790 to 845, 300 to 380) um, while ``msk_valid`` leaves the lanes on
  their east faces. Lane 1's ``msk_valid`` crossed the stack through 13
  repeaters and reached the grant 8.1 ns after its pin.
- The lanes' scan inputs run straight from the core's test pins on the
  south edge, lane 0's over 2.1 mm on a few buf_12. At ff the path is
  almost all wire, so its speed sets the miss.

Fix
---

The placement stage now places these groups itself, from the data flow
(``flow/scd_core/place.tcl``):

- the 40 muxes, the gates between them and their data, and the two select
  flops go in the load channel in front of the lanes, level with the
  middle of the stack, and stay there through the timing-driven placement;
  the select decode and the data inverters, which also feed other logic
  (the ``rnd_valid`` gates, the BIST compare), are cloned for the muxes;
- the arbitration and its six flops go on the spine at the same height;
- after legalization the slew repair's buffers are replaced by a buf_16
  every 300 um on the bus (up and down the channel from each mux), on each
  mux input driven from more than 150 um away, and on the scan inputs of
  the lanes more than 1,000 um from their test pins (lanes 0 to 2; lane 3's
  short paths set the hold margin of the test inputs).

Each step was judged at placement, with ideal clocks and placement
parasitics at ss, on the worst arrival at the lanes' ``rnd_data`` pins
counted from the launching clock edge:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - worst ``rnd_data`` arrival
     - what was left
   * - core-g40a
     - muxes and arbitration placed
     - 7.19 ns
     - the select still ran south and back; 3.2 ns of small buffers on the bus
   * - core-g40b
     - bus repeated
     - 5.19 ns
     - the select decode, shared with the ``rnd_valid`` gates, buffered as
       one chain south and back, 2.5 ns from the flop to the muxes
   * - core-g40c
     - select decode cloned
     - 5.15 ns
     - 2.9 ns from a read register to its mux on small shared buffers
   * - core-g40
     - data inverters cloned, mux inputs and scan inputs repeated
     - 4.11 ns
     - none found; ``msk_valid`` to the commit flops 2.9 to 4.2 ns

Its routed layout also showed a fault of the ECO. In the first round a twin
driver, which takes the far half of a clkbuf_16's loads, took only the two
antenna diodes at the far end of a peeler net, so it drove 840 um of wire
and nothing else. The sign-off run on that layout (probe-core-g40) passed
every check but one::

    FAIL  electrical   25 of 28 items passed, 91 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst ANTENNA_290/DIODE 0.5353 ns (at most 0.5), ANTENNA_288/DIODE 0.5353 ns (at most 0.5)

The ECO now takes such a twin out and gives its diodes back to the original
net, and its three rounds ran again on the same route.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - core-g39 (checks-g39)
     - core-g40 (checks-g40, signoff-core-g40)
   * - round load inputs, setup at ss
     - -3.402 ns (``rnd_data``), 125 pins over
     - -0.668 ns (``rnd_valid``), 4 pins over
   * - commit outputs, setup at ss
     - -1.718 ns (``msk_valid``)
     - +0.555 ns
   * - commit input, setup at ss
     - +1.139 ns
     - -0.303 ns (``msk_ready``)
   * - test inputs, setup at ff
     - -0.266 ns
     - -0.471 ns
   * - flat hold at ff
     - +0.019 ns
     - -0.010 ns (3 endpoints)
   * - clock slew at ss
     - 0.150 ns
     - 0.169 ns (4 pins over)
   * - sign-off
     - SIGNOFF PASS, setup +0.217, hold +0.069 ns
     - SIGNOFF PASS, setup +0.274, hold +0.048 ns

The two misses that the move was for are gone, but the layout has new
ones, so it is not the closing layout: ``msk_ready`` from the grant flops on
the spine, the scan inputs of the upper lanes, slower on the buf_16 chain
than before, three peeler endpoints 0.010 ns short of hold at ff in flat
timing, and four pins of a trunk of the round buffer's middle gap over the
150 ps clock slew limit. Their causes were not traced in this run. Not
checked: whether the placement of the round load gates of ``rnd_valid``
with the muxes would clear the last round load miss.
