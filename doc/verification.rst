Verification plan
=================

The reference model decodes a syndrome stream into the correction stream bit
for bit, following the specification. It writes the test vectors that the
testbenches read, and it checks the exact cases against the error that was
injected. The self-checking testbench of ``scd_core`` drives the vectors
through the ports and compares every correction beat with the model's.

Vector files
------------

The model writes its vectors to ``tests/cases/vectors/`` as text files for
``$readmemh``. Each file begins with a comment line naming its generator. A
line whose marker bit is 0 ends the list.

.. list-table::
   :header-rows: 1

   * - file
     - one line per
     - bits
   * - ``NAME_rounds.hex``
     - round sent on ``syn_``, in sending order
     - 39:0 defects, 46:40 round tag, 49:48 lane, 50 marker
   * - ``NAME_packets.hex``
     - expected beat on ``cor_``, in order within each lane
     - 31:0 data, 38:32 round tag, 41:40 lane, 42 last, 47 marker, 55:48
       decode cycles of the packet's window (header lines only)
   * - ``window.hex``
     - the window depth the vectors were made for
     - 7:0 depth, 8 marker
   * - ``probe_rounds.hex``, ``probe_packets.hex``
     - a lone defect decoded with ``MAX_STEPS`` 1 to 4
     - as above, one packet for each setting
   * - ``NAME_masks.hex``
     - expected mask word of one lane, in commit order
     - 127:0 mask word, 128 marker
   * - ``NAME_lane_rounds.hex``
     - round loaded into one lane, in order
     - 39:0 defects, 40 marker

Every case assumes that all four lanes are enabled before its first round,
``MAX_STEPS`` = 4, and that each lane's window starts at the first round the
lane receives. Lanes decode independently, so the packets of each lane are
compared in order and the order between lanes is free. A case ends with
``WINDOW - 1`` quiet rounds on each lane, so that every round of interest is
committed.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``workload``
     - all four lanes at the link's full rate (one round per lane per 75
       cycles); every beat against the model; prints ``FIGURE
       cycles_per_round`` and gives the activity for power
   * - ``latency``
     - one lane at a time, no contention, including a window whose decode
       has a contact in all four growth steps; every packet's latency less
       its decode cycles must be the same constant (7); prints ``FIGURE
       latency_cycles``
   * - ``bist``
     - a run passes on all six macros; prints ``FIGURE bist_cycles``; a
       request under traffic is refused; two requests back to back from idle
       give one run and a refusal; then a stuck cell planted in each macro
       in turn must set that macro's fail bit alone
   * - ``decode``
     - the exact cases of the specification, round by round, then a dense
       random case (1.5 to 3% errors) and every pair of sites as defects in
       one round, with ``cor_ready`` at random
   * - ``registers``
     - reset values, the map, read-write fields and back-to-back transfers,
       enables and step limits as seen at the ports, transfers on ``clk`` in
       test mode, then the checks of ``steps_lowered`` and ``test_mode``
   * - ``steps_lowered``
     - ``MAX_STEPS`` 3 lowered to 1 during decodes that would run past four
       growth steps, in 40 trials a cycle apart; no packet may show more
       than 3 steps or exceed the latency limit, and some decode must stop
       after two steps
   * - ``test_mode``
     - a single data error on edge 40 and the workload case, first in
       functional mode and then with ``test_mode`` = 1, ``scan_en`` = 0,
       ``pclk`` idle and both resets pulsed from their pins; the packets must
       match one for one. Then a ``BIST_CONTROL`` write is dropped by
       ``rst_n`` pulsed from its pin while ``clk`` is held, and no run may
       start
   * - resets
     - each reset alone and together, mid-traffic, at the minimum length,
       from a random start state, in each cycle of a transfer between clocks,
       after one and after two earlier register updates, and an access in
       the first cycle after each reset ends. ``presetn`` alone is held for
       3 us after an odd and after an even count of settings writes while
       four windows of lane 0 complete, and all four packets must leave. In
       eight trials after ``presetn`` alone, a ``LANE_ENABLE`` write of 1
       that completes on the first ``pclk`` edge with ``apb_ready`` high,
       alone or with a ``MAX_STEPS`` write behind it, must start a fresh
       window on lane 0, which was enabled before the reset: two packets for
       its first two new rounds and no order error, with or without the tag
       that follows the old rounds. In six trials, a settings write
       (``MAX_STEPS`` of 1 to 4, or ``LANE_ENABLE`` 3, which keeps lane 0 on)
       completes on a ``pclk`` edge and ``presetn`` alone follows while the
       write still crosses to ``clk``, after 0, 1 or 2 ``clk`` edges and a
       drawn part of the next cycle. The write has taken effect, so a probe
       and two quiet rounds (``WINDOW + 3``) sent during the reset must give
       four packets that match the model. ``ERROR_STATUS`` must read 0
       afterwards and no lane may decode after the release. A
       ``BIST_CONTROL`` write that completes while ``rst_n`` is asserted, or
       on one of the first three ``pclk`` edges after its release, must give
       a run, and a request that completed before the assertion is dropped
   * - backpressure and lanes
     - ``cor_ready`` low until every buffer is full, then released; lane 3
       disabled under backpressure while lanes 0 to 2 keep their throughput;
       a lane re-enabled; tags that break the order; one random stream on all
       four lanes in turn, whose packets and latencies must be the same on
       every lane. A measurement error at the probe's site (17) is pushed on every
       lane, and lanes 1 and 3 are then disabled and enabled again. Their
       first new round holds a lone defect at that site, which must be counted
       and peeled as in the probe. Lanes 0 and 2 stay enabled, so the carry
       must still remove the pushed defect from their next round. Sign-off's
       faults check plants a peeler that keeps the carry through
       ``lane_clear`` (``tests/cases/sim/carry_kept_on_clear.patch``) and
       requires the bench to fail on it

The sign-off runs give no ``+seed``, so the testbench's own draws come from
seed 1 and only the random start state follows the Verilator seed. We ran
``reset_apb`` on seeds 1 to 12, with ``+seed`` set to the same value, and once
as the sign-off command runs it, at window 7 and in a build at window 11. On
the register file of commit 3552c19, whose ``presetn`` cleared the settings
words before the ``clk`` side had loaded them, all six trials of ``presetn``
after a write failed in each of these 26 runs, with no packet from lane 0.
On the mended register file every trial and the rest of the run passed.

The unit benches of the peeler, the control unit and the memory BIST
(``tb/scd_peeler_tb.sv``, ``tb/scd_control_tb.sv`` and ``tb/scd_mbist_tb.sv``)
are not run by sign-off, by CI or by any make target, so a fault that only
they catch is not caught. The peeler's bench has a directed case in which a
carried site comes back after a clear, and it fails on a carry kept through
``lane_clear``, as the core's ``lanes`` run now does.

Lane partition
--------------

The lane partition ``scd_lane`` is signed off through the core testbench, with
the lane as ``dut.u_lane0`` to ``dut.u_lane3``. We give it the core runs
``workload``, ``latency``, ``decode``, ``backpressure``, ``lanes``,
``test_mode`` and ``steps_lowered``. A packet
carries corrections rather than grown edges, so a wrong mask word often leaves
every packet unchanged, and ``sts_busy`` reaches no core output. The lane
therefore also has its own testbench, ``scd_lane_tb``, as an extra bench in
the lane's sign-off configuration.

``scd_lane_tb`` holds a reference decode written from the decode rules of the
specification. It checks every commit against it:

- the whole mask word, and the model's word in the vector runs;
- the commit cycle, which must come exactly the decode length plus two cycles
  (shift and mask register) after the edge that accepted the round;
- ``sts_busy`` as the inverse of ``rnd_ready``, ``rnd_ready`` low while a
  commit is held, and a held mask word that does not change.

.. list-table::
   :header-rows: 1

   * - run
     - drives
   * - ``directed``
     - an adjacent pair, a lone row-0 defect, every ``MAX_STEPS`` value 0 to
       7 with a window that ends in two roots, a pushed measurement error, a
       held commit, a disable with a commit held, and ``rst_n`` during a
       decode
   * - ``random``
     - 24 blocks of data and measurement errors from 1% to 12%, with random
       gaps between rounds, ``msk_ready`` low at random, step limits changed
       while the lane is disabled, and disables during a decode
   * - ``sites``
     - a lone defect at each of the 40 sites under step limits 4 to 1, each
       decoded alone at every round of the window
   * - ``late_partner``
     - for each of the 63 inner edges, a defect at one end and its partner at
       the other end one round later, in both orders, after a lone defect at
       (1, 0) that keeps the decode going
   * - ``column_pairs``
     - for each of the 35 inner vertical edges, a data error and a lone defect
       at its lower end, 1 to 6 rounds apart, in both orders
   * - ``decode``
     - the exact cases, against the model's mask words

With these runs the lane's mutant check caught 30 of 30 mutants over all
modules and 20 of 20 in control logic (run signoff-lane-eco-b). The core runs alone caught 27 and 19,
against 17 and 15 with ``workload`` alone. Three mutants are caught only by
the core's ``decode`` run, whose dense and pairs cases reach them: a boundary
flag that the wave can set but not clear, a term of a column scan, and the
reach of one site through one inner edge.

On the RTL of this commit the core's own draw (signoff-core-g42) caught 26
of 30 and 20 of 20. The draw includes the missing reset of the second stage
of the BIST request synchronizer on the ``clk`` side. With ``clk`` running
through a reset that stage is cleared in one cycle anyway, so only the
``test_mode`` run's reset with ``clk`` held catches it. Four mutants
survive:

- two terms of the growth rule's incoming test (``scd_lane_grow``,
  '~grown_spatial' and 'active' at line 151, in lanes 2 and 0). They only add
  a contact, and the contact test fires anyway inside a cluster from its
  second step on. The lane's own bench catches both through the commit cycle,
  but it does not count for the core's draw;
- a term of the down scan of column 4 in lane 1 (``scd_lane_scan``, line
  33). It changes an outcome only where three rounds of one temporal run in
  column 4 have no grown down edge, and we found no stimulus that reaches
  it. The draw of signoff-core-g39 proved it equivalent, and this draw does
  not;
- the hold term of ``reg_bist_req`` in ``scd_regs`` (line 219), which turns
  the request into a pulse of one ``pclk`` cycle. The pulse lasts 3.75 ``clk``
  periods, so the synchronizer never misses it, and writes that meet a busy
  handshake are refused with the same status in both forms.

Own checks
----------

``signoff`` judges the testbench, coverage, mutants, equivalence, timing and
layout. These checks of our own cover what it does not measure:

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - what it shows
   * - model test
     - ``model-test``
     - every exact case of the specification decodes right in the model
   * - four-state reset simulation
     - ``reset-sim``
     - from an unknown start, no control output of the core or the lane is
       unknown after each reset, on the RTL and the synthesized netlists
       (Icarus)
   * - scan shift simulation
     - ``scan-sim``
     - a walking one and random bits pass through each of the lane's and the
       core's own four chains in exactly the traced number of cycles, on the
       netlists of the final databases (``SCAN_SOURCE=4_place`` takes the
       placed ones, as CI does); the trace fails where a core chain passes
       from one region tree to another without a lockup latch, or where a
       lockup latch is not clocked by its launching flop's tree
   * - floorplan and scan rules
     - ``check-floorplan``, ``check-floorplan-lane``
     - utilization, channels, keep-outs, pin sides, macro orientation,
       routing layers and chain balance of a placed database

Each of them fails on the bad inputs kept in ``tests/cases/`` (targets
``reset-sim-test``, ``scan-sim-test`` and ``check-floorplan-test``; the model
test with ``--flip-correction``).
