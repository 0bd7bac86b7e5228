Lockup latches between the core's region trees
==============================================

The scan description puts a lockup latch wherever a core chain passes from
one region tree of ``clk`` to another. The chain tracer of the scan
simulation used to check only that each latch was clocked by its launching
flop's tree, and printed a note where it was not. It now stops on either
fault, and on core-g24 it stopped at once::

    Error: scan_netlist.tcl, 188 chain 0 passes from clk_core_west_south at u_round_buffer/u_high/rdata1_q\[0\]_reg to clk_core_west_north at u_round_buffer/u_high/rdata1_q\[11\]_reg without a lockup latch

Traced to the end, core-g24 has 50 such passes (4, 4, 20 and 22 in chains 0
to 3), mostly among the peeler's carry registers, the commit unit's
registers and the read capture registers of the second mask-store macro.
Sign-off's shift mode passes hold (+0.080 ns at ff), so the chains shift at
the sign-off corners, but with 0.682 ns of skew between the trees at ss they
have no margin of their own. The tracer's two faults each have a failing
case in ``scan-sim-test``, on the core's final database: one latch between
two region trees taken out, and one latch moved to another region's tree.
Both were seen to fail on core-g25's tree-stage database, whose 58 latches
the trace passes. The cases run only after the intact chains of the same
database trace cleanly, so on core-g24 ``scan-sim-test`` stops there.

Cause
-----

The chains are stitched on the first, wirelength-driven placement, ordered
by the quarter that each flop has then, and the timing-driven placement
that follows moves flops across the middle lines of the lane stack. The
tree stage hangs each flop on the tree of the quarter it ends up in. Where
flops of one quarter moved apart, a chain also runs back and forth across
the stack, on scan nets through the lane channels.

Runs
----

- core-g25: the tree stage added a latch wherever a chain changed quarter,
  50 of them, placed on the launching flop and clocked by its region tree,
  and in a second try by the launching flop's own leaf, so that the trees
  stayed as on core-g24. Global route failed both times in the channel
  between lanes 3 and 2 and at its mouths, on reset and scan-enable
  fan-out and long repair wires, where core-g24 had converged after 17
  extra iterations::

      Total          2285742        355013           15.53%             6 /  3 / 282
      [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

- core-g26: the chains stitched after the timing-driven placement (eight
  latches), and the tree stage's latches for what legalization moved after
  that (ten more). Global route converged after 5 extra iterations, the
  core's wire came out 48 mm shorter, and the trace and the shift
  simulation passed with 18 latches. Flat timing improved (setup +0.128 ns
  at ss, hold +0.082 ns at ff). Sign-off failed on three items::

      fail slew/func/ss_100C_1v60: 3 pins over; worst ANTENNA_2131/DIODE 0.5496 ns (at most 0.5), ANTENNA_2130/DIODE 0.5482 ns (at most 0.5)
      fail slew/func/tt_025C_1v80: 152.32 ps (at most 150), u_mask_store/u_bank2/rdata0_q[27]_reg/CLK; 1 of 2471 pins over

  and on the crossing entry for chain 0's end, which now lies in the
  ``clk`` domain. The first is a twin that the tree stage put beside its
  original, south of a round-buffer SRAM, for a single leaf 443 um away in
  the SRAMs' middle channel; the ECO splits neither twins nor clock nets.
  The second is a leaf just under the ECO's split threshold (0.232 ns at
  ss against 0.24).
- core-g27: core-g26 with the ECO's leaf threshold at 0.22 ns and a
  ``clkbuf_16`` on a row halfway along a tree net with one load over the
  limit. The nearest row lay off the path round the SRAM: the latest
  register went from 5.667 to 6.380 ns at ss (skew 1.379 ns), sign-off
  still read 0.559 ns at the twin's diodes, and a scan hold path in the
  round buffer missed by 0.025 ns at ff.

.. list-table:: core chains, global route and sign-off
   :header-rows: 1

   * - run
     - lockup latches
     - passes without one
     - global route
     - sign-off
   * - core-g24
     - 8
     - 50
     - 17 extra iterations
     - SIGNOFF PASS
   * - core-g25
     - 58
     - 0
     - 282 and 293 overflows, failed
     - not run
   * - core-g26
     - 18 (2, 2, 7, 7)
     - 0
     - 5 extra iterations
     - FAIL: slew, clock pin, crossing entry
   * - core-g27
     - 18
     - 0
     - 5 extra iterations
     - FAIL: slew, hold; insertion 6.380 ns
   * - core-g28
     - 14 (4, 3, 3, 4)
     - 0
     - 5 extra iterations
     - SIGNOFF PASS

Fix
---

Both misses of core-g26 came from the gaps between SRAMs stacked in one
column. Each gap holds the read capture registers of the two facing ports,
and the middle lines of the lane stack cut two of the four gaps. A quarter's
tree reached its registers there from buffers on the far side of an SRAM:
the twin of core-g26 fed the registers above the upper round-buffer SRAM
from below it, on about 1 mm of wire round the SRAM, and those registers
were the core's latest clock pins (5.667 ns at ss). The registers of the
mask-store gap on the line were the ones at 152 ps at tt.

core-g28 gives each gap its own region tree, entered by a trunk from the
gap's open end, so the core's clock has eight region trees: 896, 252, 637
and 274 flops in the quarters and 32, 54, 73 and 36 in the gaps on
core-g28. The stitch and the tree stage take the regions from one
script, so a chain that enters a gap gets a latch too. On top of core-g26's
stitch, the last flop of each core chain is one on ``clk`` that is no
synchronizer's first stage, so chain 0 no longer ends in the register file
and the crossing entry for that end is gone. The ECO's leaf threshold of
core-g27 (0.22 ns at ss) stays.

On core-g26's placement, the gap trees changed the global-route figures
as follows (ss, global-route parasitics).

.. list-table::
   :header-rows: 1

   * - figure
     - core-g26
     - gap trees
   * - core flops' clock arrival
     - 5.465 to 6.149 ns
     - 5.548 to 5.888 ns
   * - skew over every sink
     - 0.923 ns
     - 0.623 ns
   * - worst slew at a flop or SRAM clock pin
     - 0.305 ns
     - 0.182 ns
   * - worst slew inside the tree
     - 0.533 ns
     - 0.451 ns

core-g28, built in full from the flow of this change, signs off (30
checks). The stitch put in 13 latches and the tree stage one more, the
trace finds no region-tree change without a latch, and the shift
simulation passes on every chain::

    chain 0 pass: 613 flops, 4 lockup latches, measured 613 cycles, 0 of 1263 bits wrong
    chain 3 pass: 614 flops, 4 lockup latches, measured 614 cycles, 0 of 1262 bits wrong
    SIGNOFF PASS scd_core: 30 passed; not applicable: frozen, rebuilt, faults, record

Sign-off reads setup +0.336 ns at ss, hold +0.049 ns at ff (an input port
path, ``syn_round[4]`` to ``u_ingest/order_error[3]_reg``), clock pins at
most 114.87 ps at tt and port skew 0.217 ns at ss. Flat timing reads setup
+0.252 ns at ss and hold +0.061 ns at ff, and the flat clock check 5.657 ns
of insertion and 0.680 ns of skew at ss. The clock slew at ss stays open
(runs record Clock slew at the slow corner).

Both failing trace cases of ``scan-sim-test`` fail as they must on
core-g28's final database. core-g32, with the ``clk`` pin moved, has 15
latches (3, 5, 3 and 4), 13 from the stitch and two from the tree stage,
and its trace, shift simulation and trace cases pass as well. The ECO's one-load repeater of core-g27 is not
in the flow.
