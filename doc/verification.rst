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
       its decode cycles must be the same constant (6); prints ``FIGURE
       latency_cycles``
   * - ``bist``
     - a run passes on all six macros; prints ``FIGURE bist_cycles``; a
       request under traffic is refused
   * - ``decode``
     - the exact cases of the specification, round by round, then a dense
       random case (1.5 to 3% errors) and every pair of sites as defects in
       one round, with ``cor_ready`` at random
   * - resets
     - each reset alone and together, mid-traffic, at the minimum length,
       from a random start state, in each cycle of a transfer between clocks,
       after one and after two earlier register updates, and an access in
       the first cycle after each reset ends
   * - backpressure and lanes
     - ``cor_ready`` low until every buffer is full, then released; lane 3
       disabled under backpressure while lanes 0 to 2 keep their throughput;
       a lane re-enabled; tags that break the order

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
       placed netlists
   * - floorplan and scan rules
     - ``check-floorplan``, ``check-floorplan-lane``
     - utilization, channels, keep-outs, pin sides, macro orientation,
       routing layers and chain balance of a placed database

Each of them fails on the bad inputs kept in ``tests/cases/`` (targets
``reset-sim-test``, ``scan-sim-test`` and ``check-floorplan-test``; the model
test with ``--flip-correction``).
