Scan and memory BIST
====================

Scan chains
-----------

Every flop of both levels is a scan flop (``sdfxtp``, ``sdfrtp`` and
``sdfstp``). Chains are stitched by location after global placement, four in
each lane and four in the core's own logic, so 20 chains in all. The flow
writes the order of each level's chains next to its placed database
(``scan_chains.txt`` for the lane).

.. list-table::
   :header-rows: 1

   * - chains
     - ports of ``scd_core``
     - flops (runs lane-g6, core-g36)
   * - core 0 to 3
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 613, 613, 613, 614, with 3, 5, 8 and 4 lockup latches where a chain
       changes clock branch, in either direction: between region trees of
       ``clk``, or into or out of the ``pclk`` branch
   * - lane ``k``, chain ``j``
     - ``scan_in[4 + 4k + j]``, ``scan_out[4 + 4k + j]``
     - 530, 529, 529, 529 in every lane

Chains are balanced within 10% among each level's own four, since each
level is stitched as its own four chains (the core's 2,453 flops need at
least 614 a chain, and a lane's 2,117 allow at most 530). None is longer
than 1,200 flops, and no chain ends on a synchronizer's first stage. The
core's clock splits into eight region trees, one for each quarter that the
middle lines of the lane stack cut the core into and one for each gap
between two stacked SRAMs, and the core's chains are ordered region by
region. The chains are stitched after the timing-driven placement. Each
lockup latch (``scan_lockup_<chain>_<n>``, ``dlxtn``) is clocked by its
launching flop's tree and placed beside that flop. The stitch puts in 13
of them on core-g36, and the tree stage seven more where legalization moved
a flop into another region. Where a chain leaves a synchronizer's first
stage, that stage is moved in front of its second stage after placement.
Every core chain ends on a ``clk`` flop, because ``scan_out`` is timed
against ``clk``.

Shift runs at 25 MHz with ``test_mode`` = 1 and ``scan_en`` = 1. In test
mode the reset synchronizers pass their pins through and the APB domain
runs on ``clk``, so the tester holds ``rst_n`` and ``presetn`` high and
drives one clock. Capture uses ``scan_en`` = 0 with ``test_mode`` still 1.

Memory BIST
-----------

One engine (``scd_mbist``) tests all six SRAMs in parallel through muxes on
their input pins. It runs March C- with ten operations a word:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
   * - 1
     - any
     - write 0
   * - 2
     - up
     - read 0, write 1
   * - 3
     - up
     - read 1, write 0
   * - 4
     - down
     - read 0, write 1
   * - 5
     - down
     - read 1, write 0
   * - 6
     - any
     - read 0

"0" is the data background and "1" its complement. The four backgrounds are
``00000000``, ``55555555``, ``33333333`` and ``0F0F0F0F``. Port 1 reads the
same address whenever port 0 reads. Addresses run over 512 words; the
256-word mask-store macros are enabled only below 256. Read data is compared
in the wrappers' capture registers, so the BIST adds no cycle to any
functional path. Each macro's comparison builds the expected word from its
own copy of the background and invert bits, one cycle after the engine's,
and its result is registered beside the macro before it joins the fail
bits. A run takes 20,480 operation cycles plus pipeline; the
testbench measured 20,508 cycles from the register write to ``done``.

Software starts a run by writing 1 to ``BIST_CONTROL`` with every lane
disabled and the datapath empty, and polls ``BIST_STATUS``:

.. list-table::
   :header-rows: 1

   * - bit
     - meaning
   * - 0
     - busy
   * - 1
     - done
   * - 2
     - the last request was refused
   * - 8
     - round buffer, low half, failed
   * - 9
     - round buffer, high half, failed
   * - 10 to 13
     - mask store banks 0 to 3 failed

During a run ``syn_ready`` and ``cor_valid`` stay low. At its end the
occupancies, mask pointers and carries are cleared, since the memories then
hold test patterns.
