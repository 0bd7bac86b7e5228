Core layout core-g42: flat hold, clock slew and the lane budget
================================================================

Core-g41 passed sign-off at both levels, but the project's checks failed on
flat hold at ff, on the clock slew of one trunk and on the core's side of
the lane budget. We traced each miss on core-g41's databases and
parasitics, changed the core's placement, tree and ECO scripts, and laid
the core out again from placement (core-g42) on the same synthesis,
floorplan and lane (lane-g8c).

Causes
------

Flat hold at ff. Flat timing counts the port budgets from the mean clock
arrival over every register, the lanes' flops included. Sign-off on the
core alone and the flow's sessions see the lanes as blocks and count the
core's own registers only. At ff the lanes' flops are clocked earlier than
the core's (checks-g41 session, mean of early and late):

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - mean at ff (ns)
   * - core (with the SRAM clock pins)
     - 2,268
     - 1.885
   * - lanes
     - 8,468
     - 1.801
   * - all (flat timing's mean)
     - 10,736
     - 1.819

So the syndrome inputs' hold paths were about 0.06 ns shorter in flat
timing than in sign-off. The ECO's session, with three corners loaded,
chose a reference pin 0.04 ns later than the ff mean, so it read +0.10 ns
where sign-off read +0.058 ns and flat timing -0.004 ns at
``u_ingest/half_data[8]_reg``. The ECO also timed the lanes on the placed
lane's models, whose clock pin carries every flop's load: the lane pins'
clock read 0.760 ns early at ff there, against 0.645 ns on the routed
lane's model.

Clock slew. ``clk_core_gap_b_trunk_2_net`` and
``clk_core_gap_c_trunk_2_net`` run north beside the lanes' load pins, where
the round load buses fill met4. The global route took both about 100 um
west and back::

    - clk_core_gap_c_trunk_2_net ( clk_core_gap_c_trunk_2_b Y ) ( clk_core_gap_c_trunk_3_a A )
      + ROUTED met2 ( 917930 403580 ) ( * 404090 )
      NEW met3 ( 813740 403580 ) ( 917930 * )
      NEW met4 ( 813740 403580 ) ( * 793220 )
      NEW met3 ( 813740 793220 ) ( 913330 * )

That is 594 um of wire for 389 um planned, 127 fF at ss against 77 fF on
the trunk before it, and 0.170 ns at ``clk_core_gap_c_trunk_3_a/A``. The
pair span (420 um) holds, but only for the planned path.

``msk_ready``. The gate ``commit_grant | ~lane_on`` of lane 3
(``u_commit/_4410_``) stood at (897, 571) um, west of the stack, while the
grant flops sit on the spine at about (1,700, 1,107) um and lane 3's pin at
(1,665, 108) um. The grant ran round the stack and back through eleven
buffers, 4.7 ns, and reached lane 3 6.333 ns after its reference.

Test inputs at ff. Lane 0's scan inputs crossed 2.1 mm through eight
buf_16 at 300 um, 1.0 ns at ff. A buf_16 takes about 0.05 ns plus
0.5 ns/pF at ff, so almost all of it is the cells' own delay.

``msk_valid`` hold at ff. Lane 1's pin is 50 um from the arbitration on the
spine, and the flow did not time the lane's output budget, which lets an
output change from the lane's mean clock plus 50 ps.

Fixes
-----

- Tree stage: after the trunks are built, a trial global route measures
  every pair net, and one routed over 480 um gets another pair halfway
  along its planned path before the branches are balanced. On core-g42 the
  trial found no such net.
- Placement: each lane's ``msk_ready`` gate is locked on the spine in front
  of its pin, and the lanes' scan inputs get a buf_16 every 600 um.
- ECO: the rounds read the routed lane's models. Input ports' hold paths
  get the estimated flat-mean offset on top of 0.10 ns (0.219 ns in all on
  core-g42), from the core's registers, each lane's clock pin, the middle
  of the routed model's clock tree paths and the lane's 2,117 scan flops.
  Paths from lane outputs are held to the lane budget with 0.03 ns.

The ECO's estimate of the flat mean at ff was 1.801 ns. It counts the APB
registers, which take ``clk`` through the test clock mux in the flow's
constraints, so it lies below flat timing's mean, and the margin is larger
than needed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - core-g41 (checks-g41)
     - core-g42 (checks-g42)
   * - flat hold at ff
     - -0.004 ns, 3 endpoints
     - +0.077 ns (``func``, ``bist``), +0.070 ns (``shift``)
   * - flat setup at ss
     - +0.232 ns
     - +0.041 ns at ``u_peeler/carry[125]_reg``
   * - clock slew at ss
     - 0.170 ns, 4 pins over
     - 0.150 ns at ``u_lane3/clkbuf_tree_30/A``, none over
   * - clock insertion and skew at ss
     - 5.400 ns, 0.680 ns
     - 5.383 ns, 0.667 ns
   * - lane budget ``msk_ready`` at ss
     - -0.333 ns
     - +0.610 ns
   * - lane budget ``rnd_valid`` at ss
     - -0.675 ns
     - +0.003 ns
   * - lane budget commit outputs at ss
     - +0.589 ns
     - +0.459 ns
   * - lane budget hold at ff
     - -0.007 ns at ``u_lane1/msk_valid``
     - +0.047 ns at ``u_lane1/msk_valid``
   * - lane test inputs, setup at ff (``func``)
     - -0.459 ns, 11 pins
     - -0.131 ns, 8 pins
   * - lane test inputs, setup at ss (``func``)
     - -2.306 ns
     - -1.471 ns
   * - lane ``scan_en`` in ``shift`` at ff
     - -0.686 ns
     - -1.158 ns
   * - lane test outputs at ss
     - -0.718 ns
     - -0.749 ns
   * - sign-off setup, hold
     - +0.306 ns, +0.052 ns
     - +0.041 ns, +0.100 ns
   * - antennas across the lane's edge
     - pass
     - pass

The lanes' ``scan_en`` in ``shift`` got worse. A clkdlybuf4s50_1 that hold
repair put on the ``scan_en`` port net (``hold15258``, 1.15 ns at ss) sits
ahead of the whole tree, the lanes' branches too. Hold from ``scan_en`` at
the core's own scan flops needs it: sign-off reads +0.424 ns at
``u_control/commit_count[39]_reg/SCE`` in ``shift`` at ff through it. We did
not move it onto the core's branches in this run. The model check still
fails on the lanes' scan inputs, now up to 0.174 ns at ``scan_in[9]``.

A trial ECO on core-g42 (core-g43a in the run table) gave each lane's
``scan_en`` a buf_16 chain of its own from the port's net, every 600 um,
and removed the lanes' old branch. Its first round ran and routed, but the
second round stopped in the new step (STA-2204, ``get_property`` on a null
object), and its session read setup -0.21 ns on the first round's extraction before repair.
We did not carry it on in this session, so the lanes' ``scan_en`` stays as
core-g42 has it.
