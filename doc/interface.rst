Interface of scd_core
=====================

The core has two clock domains. Everything on ``syn_``, ``cor_`` and the
test pins belongs to ``clk``, and the APB port belongs to ``pclk``. The
decode itself is defined in the specification; this document gives what is
seen at the ports and registers, fully enough to verify the core from.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 75 MHz (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 20 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``syn_valid``
     - in
     - 1
     - ``clk``
     - syndrome beat valid
   * - ``syn_ready``
     - out
     - 1
     - ``clk``
     - core takes the beat
   * - ``syn_data``
     - in
     - 32
     - ``clk``
     - defects 0 to 31 (first beat), defects 32 to 39 in bits 7:0 (second
       beat, other bits zero)
   * - ``syn_lane``
     - in
     - 2
     - ``clk``
     - lane tag
   * - ``syn_round``
     - in
     - 7
     - ``clk``
     - round tag
   * - ``syn_last``
     - in
     - 1
     - ``clk``
     - second beat of a round
   * - ``cor_valid``
     - out
     - 1
     - ``clk``
     - correction beat valid
   * - ``cor_ready``
     - in
     - 1
     - ``clk``
     - transmitter takes the beat
   * - ``cor_data``
     - out
     - 32
     - ``clk``
     - header or data beat (specification, correction packet)
   * - ``cor_lane``
     - out
     - 2
     - ``clk``
     - lane tag of the packet
   * - ``cor_round``
     - out
     - 7
     - ``clk``
     - round tag of the packet
   * - ``cor_last``
     - out
     - 1
     - ``clk``
     - last beat of the packet
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - ``pclk``
     - APB3 PSEL, PENABLE, PWRITE
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - PREADY
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - PSLVERR
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - ``clk``
     - test mode (reset bypass, ``pclk`` domain on ``clk``)
   * - ``scan_in``
     - in
     - 20
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - ``clk``
     - scan chain outputs

Outside test, ``scan_en`` and ``test_mode`` must be held low. With
``test_mode`` = 1 the resets act straight from their pins and the APB
registers run on ``clk`` in place of ``pclk``, so a tester can reach them
with one clock. With ``scan_en`` = 0 the core then decodes and answers on APB
as in functional mode.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - budget at the slow corner
   * - ``syn_`` inputs
     - arrive at most 5.3 ns after the clock
   * - ``syn_ready``
     - is given at least 6.0 ns of the cycle by the link receiver
   * - ``cor_`` outputs
     - leave the core with 6.0 ns of the cycle to spare for the transmitter
   * - ``cor_ready``
     - arrives at most 5.3 ns after the clock
   * - ``apb_`` inputs and outputs
     - 27 ns each way

Each budget counts from the mean clock arrival at the core's registers. The
link receiver and the transmitter are built to the same insertion limit
(at most 6.0 ns) but their trees can settle anywhere inside it, so the
constraints add the 0.8 ns skew limit to every ``syn_`` and ``cor_`` delay in
both directions (setup and hold). Neighbouring blocks must keep their clock
arrival within 0.8 ns of the core's.

Syndrome stream
~~~~~~~~~~~~~~~

A beat is transferred on a rising edge of ``clk`` with ``syn_valid`` and
``syn_ready`` both high. ``syn_ready`` may depend on nothing the receiver
drives in the same cycle. A round is two consecutive beats of one lane and
round tag, the second with ``syn_last`` = 1. Rounds of different lanes may
interleave only at round boundaries. Tags follow 0 to 127 and wrap, per lane.

``syn_ready`` is low while ``rst_n`` is asserted and rises on the sixth
``clk`` edge after its release (the seventh if the release falls close to an
edge). It is also low during a BIST run and while any enabled lane has all
128 round slots in use. A round for a disabled lane is accepted and dropped.

Correction stream
~~~~~~~~~~~~~~~~~

A beat is transferred on a rising edge of ``clk`` with ``cor_valid`` and
``cor_ready`` both high. Every ``cor_`` output comes straight from a
register. Once ``cor_valid`` is high it stays high, and the beat stays
unchanged, until the beat is taken. Packets are four beats and never
interleave. Within one lane packets leave in round order. Between lanes the
order follows the peeler's round-robin and is otherwise free.
``cor_valid`` is low during reset and during a BIST run.

APB
~~~

The port is APB3 with no wait states. ``apb_ready`` is low while ``presetn``
is asserted and until the third ``pclk`` edge after its release (the fourth if
the release falls close to an edge), and no transfer completes while it is
low. An access phase that begins before that edge waits until it, and
completes on the next one. Read data and ``apb_slverr`` are registered at the
end of the setup phase. An access to an address not in the map completes with
``apb_slverr`` = 1, has no effect, and reads zero. After ``presetn``,
``apb_rdata`` and ``apb_slverr`` are zero until the first access. Writes to
read-only registers are ignored without an error.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5CD0_0007
     - 31:8 0x5CD000, 7:0 window depth (7)
   * - 0x004
     - ``LANE_ENABLE``
     - RW
     - 0x0
     - 3:0 enable of lanes 0 to 3
   * - 0x008
     - ``MAX_STEPS``
     - RW
     - 0x4
     - 2:0 growth step limit; 0 and values above 4 act as 4
   * - 0x010
     - ``BIST_CONTROL``
     - WO
     - 0x0
     - 0 write 1 to request a BIST run; reads zero
   * - 0x014
     - ``BIST_STATUS``
     - RO
     - 0x0
     - 0 busy, 1 done, 2 refused, 13:8 fail of round buffer low, round
       buffer high, mask store banks 0 to 3
   * - 0x018
     - ``ERROR_STATUS``
     - RO
     - 0x0
     - 3:0 order error of lanes 0 to 3
   * - 0x020 + 4k
     - ``LANE_COUNT_k``
     - RO
     - 0x0
     - 15:0 rounds committed by lane ``k``, 31:16 overruns of lane ``k``
   * - 0x030
     - ``UNRESOLVED_COUNT``
     - RO
     - 0x0
     - 15:0 unresolved defects of every packet whose last beat has been
       shown on ``cor_``, all lanes

Counters wrap and are cleared only by ``rst_n``. Status registers (0x014
to 0x030) read a snapshot of the ``clk`` side that is renewed continuously,
at most 12 ``pclk`` cycles old when the read data is registered. While the
core is in reset they read zero. A macro passed BIST when ``done`` is 1 and
its fail bit is 0. ``done`` and the fail bits are cleared when a run starts.
``refused`` is set by a refused request and cleared by the next accepted
one.

Settings take effect in the core at most five ``clk`` cycles after the
``pclk`` edge that completes the write. Only an enable that follows a
disable can wait longer, as below. Enabling a lane starts a fresh window at
the next round of that lane, whatever its tag. Disabling a lane drops its
waiting rounds, its window, its masks and its carry, after any packet
already started on ``cor_`` has ended, and clears its order error. A lane
enabled again before that drop takes the rounds whose first beat is
transferred on the second ``clk`` edge after the packet's last beat or
later. A round is taken only if its lane is enabled in the core at both of
its beats and in every cycle between them. Any other round is dropped
without an order error.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_n``
     - lanes, ingest, occupancies, mask pointers, peeler and carries, BIST
       engine and its results, counters and error bits
     - register settings; after release the core loads them again, so
       enabled lanes start fresh windows
     - 200 ns (15 ``clk`` and 4 ``pclk`` cycles)
   * - ``presetn``
     - register file to its reset values, the BIST request, the status
       snapshot
     - the ``clk`` side runs on with its settings, whatever the number of
       earlier writes, and a write that completed before the assertion takes
       effect as usual; after the release it takes the reset settings on the
       edge on which ``apb_ready`` rises, before any write can complete, so
       every lane is disabled and drops its state, and then takes the first
       write
     - 200 ns

Both resets may be asserted at any time and in any order, also together.
If ``presetn`` is asserted before the register file has seen an ``rst_n``
release (the first two ``pclk`` edges after it, three if the release falls
close to an edge), the core may take the reset settings at once, so every
lane can be disabled from the assertion on.
While ``rst_n`` is asserted, ``syn_ready`` and ``cor_valid`` are low; while
``presetn`` is asserted, ``apb_ready`` is low. A transfer cut by
``presetn`` has no effect.

A ``BIST_CONTROL`` write that completes while ``rst_n`` is asserted, or
before the register file has seen its release (the first two ``pclk`` edges
after it, three if the release falls close to an edge), is held. It starts
its run, or is refused under the start rule, once the core is out of reset.
A request already sent to the core, or written before the reset and still
waiting behind an earlier request, is dropped when either reset is
asserted, and ``presetn`` also drops a held one. A run in progress is aborted
by ``rst_n`` and continues to its end after ``presetn`` alone, and its
result is then read from ``BIST_STATUS``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - round buffer port 1
     - peeler prefetch, lane catch-up loads
     - prefetch first, then the lanes in round-robin order
   * - round buffer port 0
     - ingest write, BIST
     - never together, because BIST runs only with the datapath empty and
       ``syn_ready`` low
   * - mask store port 0
     - commits of four lanes, BIST
     - round-robin between lanes; a lane waits at most three cycles
   * - peeler
     - masks of four lanes
     - round-robin between lanes with waiting masks, packets in round order
       within a lane
   * - settings
     - APB write, core capture
     - the core follows the last write; two writes are applied in order
   * - BIST request
     - traffic, enabled lanes
     - refused with ``refused`` = 1 unless every lane is disabled and the
       datapath is empty
   * - BIST request
     - a further ``BIST_CONTROL`` write while a request crosses or a run is
       in progress
     - the run of the first write goes on; the later writes are refused and
       leave ``refused`` = 1 with ``done`` when the run ends
   * - round tag
     - a tag other than the expected one
     - round dropped, lane order error set, lane keeps its window
   * - lane disable
     - packet of that lane in flight
     - the packet completes, then the lane's state is dropped
