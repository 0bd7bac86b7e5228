Zapaleria-SCD decoder core specification
========================================

The core decodes two distance-9 rotated surface-code qubits for the
room-temperature controller of a superconducting quantum processor. X and Z
checks are decoded apart, so the core has four identical lanes, one for each
qubit and check type. Each lane runs a sliding-window collision-clustering
decoder on a register lattice. Syndrome rounds arrive every 1 us on a 32-bit
stream from the link receiver on the west side, and corrections leave on a
32-bit stream to the correction transmitter on the east side. An APB3
register file on its own clock holds the lane enables, the window settings and
the memory BIST control and status.

The core is built in sky130 (``sky130_fd_sc_hd``) at 75 MHz and signed off at
two levels: the lane partition ``scd_lane``, placed four times, and the core
``scd_core``, which holds the lanes, six SRAM macros and the shared logic.
Ports and registers are specified in the interface document. This document
defines the decode bit by bit, the data path, the clocks and resets, the
floorplan and the main sizes and margins.

Lattice
-------

For one check type there are 40 checks (sites), 63 data qubits shared by two
sites and 18 data qubits on a boundary. We draw the sites as 8 rows of 5 and
number them ``s = 5r + c`` (row ``r`` 0 to 7, column ``c`` 0 to 4). Every
spatial edge is one data qubit and joins two adjacent rows, or a site of row 0
or row 7 to the boundary. The link receiver and transmitter own the mapping of
physical checks and qubits to these indices. Both check types give the same
graph, so the four lanes are identical.

Spatial edges are numbered ``j`` = 0 to 80 from top to bottom:

.. list-table::
   :header-rows: 1

   * - edges
     - joins
   * - ``j = 2c`` and ``2c + 1`` for ``c`` = 0 to 3, ``j = 8`` for ``c`` = 4
     - site ``(0, c)`` to the top boundary
   * - ``j = 9 + 9r + 2c`` for ``c`` = 0 to 4 (vertical)
     - ``(r, c)`` to ``(r+1, c)``, for ``r`` = 0 to 6
   * - ``j = 9 + 9r + 2c + 1`` for ``c`` = 0 to 3, ``r`` even (diagonal)
     - ``(r, c)`` to ``(r+1, c+1)``
   * - ``j = 9 + 9r + 2c + 1`` for ``c`` = 0 to 3, ``r`` odd (diagonal)
     - ``(r, c+1)`` to ``(r+1, c)``
   * - ``j = 72`` for ``c`` = 0, ``j = 71 + 2c`` and ``72 + 2c`` for ``c`` = 1 to 4
     - site ``(7, c)`` to the bottom boundary

Every site then has four spatial edges, except the eight sites of weight 2
(``(r, 4)`` for even ``r`` and ``(r, 0)`` for odd ``r``), which have two. A
temporal edge joins site ``s`` of one round to site ``s`` of the next round; a
grown temporal edge is a measurement error and never gives a correction.

The two boundary edges of one site give the same syndrome, so no decoder can
tell them apart. The peeler always takes the lower index. A correction is
right when the error and the correction together have no defect and cross the
top boundary an even number of times (an odd count is a logical error).

.. list-table:: Words
   :header-rows: 1

   * - word
     - bits
     - contents
   * - round word
     - 64
     - bit ``s`` is the defect of site ``s`` (0 to 39), bits 40 to 63 zero
   * - mask word
     - 128
     - bits 0 to 80 grown spatial edges, bit ``81 + s`` grown temporal edge
       from site ``s`` to the next round, bit 121 overrun, bits 124:122 growth
       steps used, bits 127:125 zero

Window
------

Each lane holds a window of ``WINDOW`` rounds (a parameter, 7 as built),
numbered ``w`` = 0 (oldest) to ``WINDOW - 1`` (newest). Per site it keeps the
defect ``D``, the cluster's odd flag ``P`` and its boundary flag ``B``. Per
edge it keeps one grown bit: the spatial edges of every round, the temporal
edges between rounds ``w`` and ``w + 1``, and the future edge of each site of
the newest round, which leads out of the window and counts as a boundary. At
``WINDOW`` = 7 that is 567 spatial, 240 temporal and 40 future edge bits, and
840 site bits.

The window depth was set from trial synthesis. The plan allows 7 to 11
rounds and estimates 15,000 cells for a lane. With the flow's synthesis the
placed lane had 14,207 cells at 7 rounds, 16,323 at 8 and 18,597 at 9, so 7
comes nearest. Throughput and latency do not depend on the depth.

A site is a member when it holds a defect or has at least one grown edge. A
cluster is a connected set of members joined by grown edges. A site is active
when it is a member, ``P = 1`` and ``B = 0``.

Load and shift
~~~~~~~~~~~~~~

A lane counts the rounds loaded since its window started (after reset, or
when the lane is enabled). When a round is loaded:

1. The window shifts by one round. The new round 0 is the old round 1 with
   the pushes of the last commit cleared (see temporal pushes), and the new
   round ``WINDOW - 1`` is the loaded round.
2. Every grown bit is cleared, ``P`` is set to ``D`` and ``B`` is cleared.
3. If fewer than ``WINDOW`` rounds have been loaded since the window started,
   nothing is decoded or committed. Otherwise the window is decoded and round
   0 is committed. The first committed round is the first round loaded after
   the start.

Growth step
~~~~~~~~~~~

One growth step takes one cycle and uses the state before the step:

- Every edge with at least one active end becomes grown. A boundary edge or
  future edge becomes grown when its site is active.
- A site that was not a member and is reached (it has a newly grown edge
  whose other end is active) gets ``P = 1``.
- A site that newly grows a boundary edge or a future edge gets ``B = 1``.

The contact test fires when any of these holds:

1. a site is reached through two or more newly grown edges whose other ends
   are active,
2. a newly grown inner edge (spatial or temporal) joins two sites that were
   both members before the step,
3. a boundary edge or future edge is newly grown.

The lattice is bipartite, so fronts mostly meet at a site and the first term
is needed. It also fires inside one growing cluster from its second step on,
which costs a wave but is harmless.

Merge wave
~~~~~~~~~~

After every growth step whose contact test fired, the merge wave rewrites
``P`` and ``B`` of every site. It takes 15 cycles: a down pass over rows 0 to
7, one row per cycle, then an up pass over rows 6 to 0.

A lattice row here is one row of 5 sites across every round of the window. A
fragment is a run of sites of one column of one row, in consecutive rounds,
joined by grown temporal edges. A fragment's own parity is the XOR of ``D``
over its sites, and its own boundary bit is set when one of its sites has a
grown boundary edge or future edge. Spatial edges join fragments of adjacent
rows. A site of row ``r + 1`` is a join site when two or more of its spatial
edges to row ``r`` are grown.

Each fragment of rows 0 to 6 with at least one grown edge down to row
``r + 1`` has one designated edge. It is the first of its grown down edges in
this order: edges into a join site before other edges, then the lowest round,
then the vertical edge before the diagonal. The fragment of row ``r + 1`` at
the far end is the fragment's designated child. A fragment with no grown down
edge is a root. Every fragment of row 7 is a root.

- Down pass, row ``r`` = 0 to 7: every fragment takes ``P`` = its own parity
  XOR the ``P`` of every fragment of row ``r - 1`` whose designated child it
  is, and ``B`` = its own boundary bit OR the ``B`` of those fragments. All
  its sites are written.
- Up pass, row ``r`` = 6 to 0: every fragment that has a designated child
  takes that child's ``P`` and ``B``. Roots keep their values.

Every member then holds the flags of the root that its chain of designated
children ends in. The flags are exact when all chains of a cluster end in one
root. Where the chains of one cluster end in several roots, each root holds
the parity and boundary bit of its own part only. A part whose root holds no
defect then reads even and stops growing, while the rest of the cluster goes
on. For every case named under exact cases below, each site's activity is the
same as with exact flags, although the flags themselves may differ (a lone
boundary error on edge 0 grows into ``(1, 0)`` and ``(1, 1)``, and the second
becomes a root of its own). Sites that are not members get ``P = 0`` and
``B = 0``.

Stop and overrun
~~~~~~~~~~~~~~~~

The decode runs growth steps, each followed by a wave when its contact test
fired, until no site is active or the step limit is reached. The step limit is
the register setting ``MAX_STEPS`` (1 to 4, reset value 4). A ``MAX_STEPS``
change that takes effect during a decode applies from its next growth step, so
a decode that has already run that many steps stops at once. Four steps reach
a boundary from any site and join two defects up to eight edges apart. If a
site is still active after the last step, the lane commits anyway and sets the
overrun bit of the mask word. The decode takes at most 4 x (1 + 15) = 64
cycles. A decode that stops below the step limit spends one more cycle finding
that no site is active, so its length is the number of steps plus 15 for each
wave, plus one when it stopped below the limit.

Commit and temporal pushes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The commit is the mask word of round 0: its 81 spatial edges, its 40 temporal
edges to round 1, the overrun bit and the number of growth steps run.

Temporal pushes are decided from rounds 0 and 1 alone. A defect of round 0
whose temporal edge to round 1 is grown, and whose site in round 1 also holds
a defect, is pushed: both defects are consumed by a measurement error. The
lane clears the pushed sites of round 1 when the window next shifts, so the
next window never sees the consumed defect.

Peel
~~~~

The peeler turns each committed mask into corrections. For round ``t`` of a
lane it reads the defects of rounds ``t`` and ``t + 1`` back from the round
buffer and keeps the lane's carry, the sites pushed out of round ``t`` by the
previous mask. The defects of round ``t`` are its stored defects with the
carry cleared. It applies the push rule above with the grown temporal edges
of the mask, removes the pushed defects and keeps them as the new carry.

The remaining defects of round ``t`` are then moved along the grown spatial
edges of the mask. Moving a defect along an edge flips that edge's correction
bit and toggles the defect at the far end. Two sweeps are made, and within a
row every move is decided from the state before that row's moves:

- Down sweep, row ``r`` = 0 to 7. A defect moves along a grown edge to a
  defect in row ``r + 1`` if it has one, else leaves through a grown boundary
  edge, else moves along a grown edge to row ``r + 1``, preferring an edge
  into a site that has two or more grown edges to row ``r``. Ties go to the
  lowest edge index.
- Up sweep, row ``r`` = 7 to 0. A defect moves along a grown edge to a
  defect in row ``r - 1``, else leaves through a grown boundary edge, else
  moves along a grown edge to row ``r - 1``, preferring an edge into a site
  that has two or more grown edges to row ``r``. Ties go to the lowest edge
  index.

A defect left after both sweeps is unresolved and is counted in the packet.
The up sweep corrects short chains towards the top boundary (two errors that
leave one defect in row 1) that a down sweep alone would send the wrong way.

Correction packet
~~~~~~~~~~~~~~~~~

Every committed round gives one packet of four beats on ``cor_``: a header and
three data beats. Every beat carries the lane and round tags, and
``cor_last`` marks the third data beat.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - contents
   * - header
     - 0
     - overrun
   * -
     - 3:1
     - growth steps run (0 to 4)
   * -
     - 9:4
     - defects of the round after the carry (0 to 40)
   * -
     - 15:10
     - pushed defects (0 to 40)
   * -
     - 31:16
     - zero
   * - data 0
     - 31:0
     - correction bits of edges 0 to 31
   * - data 1
     - 31:0
     - correction bits of edges 32 to 63
   * - data 2
     - 16:0
     - correction bits of edges 64 to 80
   * -
     - 22:17
     - unresolved defects (0 to 40)
   * -
     - 31:23
     - zero

Everything in the header is known when the peeler takes the mask, so the
header leaves on time. The unresolved count is known only after both sweeps
and travels in the last beat.

Exact cases
~~~~~~~~~~~

These must decode exactly, round by round, with no overrun and no unresolved
defect, in the model and in the testbench: each of the 81 single data errors,
errors on every boundary edge of rows 0 and 7, a single measurement error,
two data errors far apart, and two defects two edges apart in one row, joined
through the row above or the row below. Exactly means that the corrections of
the error's round, and no others, are right in the sense given under
Lattice.

Known limitations
~~~~~~~~~~~~~~~~~

- The wave's flags differ from a plain connected-component computation when
  the designated chains of one cluster end in several roots. With 0.3% data
  and 0.3% measurement errors, 65.6% of waves differ somewhere in ``P`` or
  ``B``, but only 3.7% differ in some site's activity, and 2.3% of decodes
  commit a mask other than a decode with exact flags would (0.27% at 0.1%
  errors). Overruns come from this alone. The figures are from the model's
  summary at a window of 7 (2,000 shots of 40 rounds, seed 2027).
- A defect of round ``t`` whose partner lies in a later round at another
  site (a data error whose second check is misread in the same round, or a
  misread followed by a data error at that site) is not carried forward,
  because the push rule needs a defect at the same site. In rows 1 to 6 the
  peeler reports it unresolved and the partner is decoded alone in the next
  window. In rows 0 and 7 it leaves through its own boundary edge, which is
  still a right correction. Of the 144 placements of each of these two
  shapes, 108 leave a defect.
- A check misread in two consecutive rounds gives defects in rounds ``t`` and
  ``t + 2`` at one site. Neither is pushed, and 30 of the 40 sites leave a
  defect.
- Of the 200 placements of two data errors that share a site, 7 leave a
  defect, all of them chains from row ``r`` to row ``r + 2``.

A wider push rule (an odd oldest-round fragment with no spatial boundary
passes one defect over a grown temporal edge) would mend the second and third
items. The lane would have to peel the oldest round itself to apply it before
the next window, and that does not fit the latency budget as planned.

Data path
---------

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``scd_ingest``
     - core
     - takes syndrome beats, checks tags, assembles the round, loads an idle
       lane directly, writes the round buffer, keeps each lane's occupancy
   * - round buffer
     - core
     - two 512x32 macros (low and high half of the round word), address
       ``{lane, round[6:0]}``, port 0 writes (ingest, BIST), port 1 reads
       (peeler prefetch, lane catch-up loads)
   * - ``scd_lane`` x4
     - partition
     - window, growth, contact test, merge wave, pushes, commit
   * - ``scd_commit``
     - core
     - commit arbitration, mask-store pointers, catch-up loads, prefetch and
       the peeler's feed
   * - mask store
     - core
     - four 256x32 macros (bits 32k to 32k+31 of the mask word in macro
       ``k``), address ``{lane, slot[5:0]}``, port 0 writes (lane commits,
       BIST), port 1 reads (peeler)
   * - ``scd_peeler``
     - core
     - one peeler for the four lanes, per-lane carry, correction packets
   * - ``scd_regs``, ``scd_control``
     - core, ``pclk`` and ``clk``
     - APB3 register file and the ``clk`` side of every crossing
   * - ``scd_mbist``
     - core
     - one March engine for all six macros

A round stays in the round buffer from arrival until the peeler has peeled
it, because the peeler reads the committed round's defects, and those of the
round after it, back from port 1. A lane's 128 slots hold the rounds waiting
to load, the ``WINDOW`` rounds in the lattice and up to 64 committed rounds in
the mask store. The slot of a round is its round tag.

Ingest
~~~~~~

A round is two beats on ``syn_``, the first with defects 0 to 31 and the
second (``syn_last`` = 1) with defects 32 to 39 in bits 7:0. The completed
round is written to both round-buffer macros in the cycle after its second
beat. If the lane is enabled, idle and has no round waiting in the buffer, the
round is also loaded into the lane directly from the ingest register;
otherwise the lane loads it later from port 1 of the round buffer, in order.
Beats for a disabled lane are accepted and dropped, so one lane never blocks
the others. ``syn_ready`` is low while any enabled lane has all 128 slots in
use, during reset and during a BIST run.

Each enabled lane expects the round tag after the last round it took. A
round with another tag is dropped and sets the lane's sticky order error,
which is cleared when the lane is disabled. Software restarts such a lane by
disabling and enabling it. A second beat that does not follow a first beat
of the same lane and round, and a first beat followed by another first beat,
are framing errors. Every beat lost this way is dropped and sets the order
error of its own lane, and a first beat that follows another first beat
starts a new round.

Commit arbitration
~~~~~~~~~~~~~~~~~~

The four lanes share port 0 of the mask store. A commit is written when the
lane's 64 slots are not full; when two or more lanes commit in the same
cycle, a round-robin pointer decides, so a lane waits at most three cycles.
The grant is registered, because the requests come from the whole height of
the lane stack, so ``msk_ready`` rises in the cycle after the arbitration
sees ``msk_valid``, and the granted lane's request is masked in that cycle.
The slot of a round that the peeler takes is freed at ingest one cycle after
the take, and that lane's prefetch waits for that cycle, since its occupancy
still counts the round.
Port 1 of the round buffer serves the peeler's prefetch first and then the
lanes' catch-up loads in round-robin order.

Peeler scheduling
~~~~~~~~~~~~~~~~~

The peeler prefetches the defects of rounds ``t`` and ``t + 1`` of a lane
while that lane decodes round ``t``, so the reads add no latency. It takes a
mask from the commit register when its queue is empty and from port 1 of the
mask store otherwise, serving lanes with waiting masks in round-robin order.
Packets never interleave. The sweeps of one mask overlap the data beats of
the previous packet.

Cycle budgets
-------------

Latency counts from the clock edge that accepts the beat completing a window
to the edge on which the header beat of that window's committed round is
first valid at ``cor_valid``. It applies without contention (the peeler idle,
``cor_ready`` high, no other lane committing in the same cycle).

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - lane input register, loaded from the ingest register
     - 1
   * - shift, pushes applied, growth state cleared
     - 1
   * - decode, at most four growth steps with a wave after each
     - 64
   * - mask output register
     - 1
   * - commit grant register
     - 1
   * - commit register, mask-store write, peeler takes the mask
     - 1
   * - header beat registered at ``cor_``
     - 2
   * - total
     - 71, limit 74

A lane is busy for at most 69 cycles a round (load, shift, decode, mask
register, grant and commit), so it sustains one round per 75 cycles with 6
cycles spare for the mask-store write port. A lane that catches up from the
round buffer takes 74 cycles a round, which leaves one cycle spare, because
each catch-up load also passes the read pipeline of port 1. The peeler needs
at most 18 cycles a mask with its sweeps overlapping the previous packet's
beats, 72 cycles for four lanes. Under contention latency may grow. The
testbench measures both figures.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 13.333 ns (75 MHz), 40 ns (25 MHz) in scan shift
     - lanes, ingest, buffers, peeler, BIST
   * - ``pclk``
     - ``pclk``
     - 50 ns (20 MHz), asynchronous to ``clk``
     - APB register file

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - case analysis
   * - ``func``
     - ``clk`` 13.333 ns, ``pclk`` 50 ns
     - ``test_mode`` = 0, ``scan_en`` = 0. The BIST select is left free, so
       BIST paths are timed at 75 MHz
   * - ``bist``
     - ``clk`` 13.333 ns, ``pclk`` 50 ns
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST select = 1
   * - ``shift``
     - ``clk`` 40 ns on port ``clk``
     - ``test_mode`` = 1, ``rst_n`` = 1, ``presetn`` = 1. ``scan_en`` is
       left free so that shift and capture are both timed at 40 ns, and the
       ``pclk`` domain runs on ``clk`` through the test clock mux

Uncertainty is 0.4 ns for setup and 50 ps for hold in every mode. Derates are
5% early and late on cells and nets, and 10% on the SRAMs, which have a
typical view only.

Each domain has its own reset, asserted asynchronously and released through a
two-stage synchronizer. In test mode the reset wrapper passes the reset pin
straight through, so a shifted bit can never reset a domain. The settings
cross to ``clk`` as quasi-static words qualified by a toggle that flips on
every register write, through a two-stage synchronizer. After every ``rst_n``
release the ``clk`` side loads the words once, whatever the toggle's level.
That first load waits two cycles, until the toggle's synchronizer holds a
sample, and keeps that sample as the last toggle seen. A write that races
the release therefore changes the toggle after the load and is loaded
again. The words that the core loads are held apart from the readable
``LANE_ENABLE`` and ``MAX_STEPS`` registers. Every write sets both, but
``presetn`` alone clears only the readable ones, and the held words and the
toggle stay as they are. The ``clk`` side therefore keeps its settings until
the release, whatever the number of earlier writes, also when ``presetn`` is
asserted while a write is still crossing. On the edge on which ``apb_ready``
rises, where no write can complete, the release sets the held words to their
reset values and flips the toggle once. The core therefore takes the reset
settings and then the first write as two loads, in that order, and always
follows the register file. That edge comes one ``pclk`` cycle (50 ns) before
the first write can change the words, and the core loads within three
``clk`` cycles (40 ns) of the toggle's arrival at its synchronizer, so the
toggle's path there is held to 5 ns. The held words and the toggle are
cleared only while both resets are asserted together, as at power-up.

A BIST start crosses as a four-phase request and acknowledge that either
reset clears. A write that finds the handshake busy waits until the request
can be raised, and either reset drops it. A write made while the core is in
reset, as seen on the ``pclk`` side, is held until the core is out of it,
and only ``presetn`` drops a held write. Status crosses back as a
snapshot: the ``pclk`` side requests, the ``clk`` side captures every status
word and acknowledges, and the ``pclk`` side copies the held words.

Memory BIST
-----------

The engine runs March C- (``w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
r0``, ten operations a word) with four data backgrounds (``00000000``,
``55555555``, ``33333333``, ``0F0F0F0F``) on port 0 of all six macros at once,
and reads port 1 at the same address in every cycle in which port 0 reads, so
no read meets a write to the same word. The 256-word macros idle while the
address is 256 or above. A run takes 4 x 10 x 512 = 20,480 operation cycles
plus a few cycles of pipeline, under the limit of 25,000. The BIST muxes sit
on the macro input pins, and read data is compared in the functional capture
registers, so no functional memory path gets a cycle. Each macro has a sticky
fail bit, and the engine a done bit.

A start is accepted only while every lane is disabled, no run is in progress
and ingest, mask store and peeler are empty; otherwise it is refused and the
refused bit is set. During a run ``syn_ready`` and ``cor_valid`` stay low. At
its end the occupancies, mask pointers and carries are cleared, because the
memories then hold test patterns.

Scan
----

Every flop is a scan flop. Each lane is stitched as four chains, the core's
own logic as four. Chain lengths are balanced within 10% among each level's
own four chains, and none is longer than 1,200 flops. Chains are stitched by
location after the timing-driven placement, with a lockup latch wherever a
chain changes clock branch (a region tree of ``clk`` too, see the clock
tree below). No chain ends on a synchronizer's first stage, and no core
chain ends on a ``pclk`` flop, since ``scan_out`` is timed against
``clk``. Chains 0 to 3 use
``scan_in[3:0]`` and ``scan_out[3:0]`` of the core, and chain ``4 + 4k + j``
is chain ``j`` of lane ``k``.

Floorplan
---------

Data flows west to east, and so does the floorplan. Every face of an SRAM
carries signal pins: port 1's data, clock and part of its address lie on the
top face, port 0's data, mask and part of its address on the bottom face, and
the rest of the address and the selects on the side faces. Each macro is
therefore turned (N or FS, never by 90 degrees) so that its read face points
at its capture registers, and every face gets a channel. The read data pins
can drive only about 28 fF (about 120 um of wire), so the capture registers
sit in the channel in front of each read face.

- West column: the two round-buffer macros, the lower one N and the upper
  one FS, with their read faces across a middle channel of at least 60 um
  that holds the 64 read capture registers. Their port-0 faces point north
  and south into 40 um channels. Ingest sits at the west edge beside the
  ``syn_`` pins.
- Middle: the four lanes stacked north to south, load pins on their west
  faces and commit pins on their east faces, with plain channels of at most
  30 um between them.
- East spine: the commit bus, running past the four lanes, and most of the
  commit register (95 of its 128 bits on core-g6, the rest in the mask-store
  channels), whose write data the write channels take. The bus is gathered
  by two AND-OR chains of 64 bits. The low half
  runs south from lane 0 to the mask-store write channel beside lane 2, the
  high half north from lane 3 to the one beside lane 1, so no more than one
  mask width runs beside any lane. The spine is 260 um wide, because the
  mask-store macros block met1 to met4 and every north-south route east of
  the lanes runs in it.
- The channels between the lanes keep only the two placement rows along
  their middle, under a soft blockage, so the placer puts no logic there
  and only repair buffers and repeaters stand in them. They carry the nets
  that cross the lane stack, about 180 of them, most between the
  round-buffer column and the peeler, the commit logic and the mask store.
  They run on met1 and met3, which give a channel about 88 and 44 tracks.
  The global route keeps 20% of each (the kit's default), which leaves
  about 105 tracks a channel against about 60 nets.
- East column: the four mask-store macros, with their write faces meeting in
  two shared channels of 80 um, which take the write data from the spine.
  The read faces of the middle two meet in a channel that holds their
  capture registers and the way out for the ``cor_`` pins. The peeler sits
  in the spine beside that channel. The outer read faces have 40 um
  channels.
- South strip: the clock, APB and test pins, 60 um high, with their first
  cells, the clock root, the head of the lane feed, and the trunks of the
  four east region trees, which run east under the lane stack. The ``clk``
  pin is placed below the channel in front of the lanes' clock pins, where
  the lane trunk starts. Among the other pins it stood 700 um further west,
  and the latest sink came 0.33 ns later at ss in the flat clock check
  (core-g28 against core-g29). ``scd_regs``, the synchronizers and
  ``scd_mbist`` are left to the placer. On core-g36 the strip was 160 um
  high and held 14,346 um2 of cells (3.6% of its area), and the register
  file's cells sat in the empty part of the west column below the round
  buffer (mean position 697, 232 um). A 60 um strip holds the clock root's
  23 tree cells, the east trunks and the pins' first cells, and core-t60
  routed it without overflow, so the strip takes about 0.24 mm2 less of
  the core, and the register file keeps the west column's empty area above
  and below the round buffer.

Inside the lane the lattice registers are placed before the logic, in the
shape of the lattice. Each round gets a block a seventh of the lane wide,
newest at the west face, with the 8 lattice rows west to east and the 5
columns south to north, so a column's 8 sites lie within one block width.
A site's registers stand at its point of that grid, one every third
placement row. Stacked on every row, the registers of one lattice column
formed a wall across the lane, 70% flops, and global routing ran out of
vertical tracks along the five walls (the lane at 50% record).

Lanes route on met1 to met4 with their power pins on met4. The core routes on
met1 to met5 and uses met5 mainly for its power grid, which joins the lanes'
and the SRAMs' met4 pins.

Clock tree
----------

Insertion from the ``clk`` port to every flop and macro clock pin, inside
the lanes too, is at most 6.0 ns in every mode, with skew within 0.8 ns. We
split it as up to 2.5 ns from the port to a lane's clock pin and up to
3.5 ns inside a lane. The first split, 3.5 ns to the pin and 2.5 ns inside,
was set before either tree existed. The built trees reach the lane pins in
1.81 to 1.91 ns and take 3.14 ns inside the lane at ss (core-g36 on
lane-g6, func), because the slew tree of the lane needs more levels than
the core's feed to four pins, so the split now follows the trees and the
total stays 6.0 ns. ``make clock-tree-check`` measures both parts and the
total at ss and ff in every mode.

Every net of both trees is built to 150 ps of slew at ss. At that corner a
clkbuf_16 reaches 150 ps at about 80 fF, so the trees are built by our own
scripts to a load budget and a wire limit, and the tool's tree builder is
not used. A clkbuf_16 net takes at most 65 to 75 fF on the estimate (pins
and a spanning tree of its wire) and reaches no load more than 250 um away.
Long wires are driven by inverter pairs (a clkinv_8 driving a clkinv_16),
which cover about 0.7 ns/mm at that slew, where clkbuf_16 stages cover
about 1.1 ns/mm.

One buffer at the ``clk`` pin drives two loads:

- a pair at the head of the lane feed, a tree of pairs that runs up the
  channel in front of the lanes' clock pins on their west faces to one
  clkbuf_16 in front of each lane pin;
- a clkbuf_16 that drives, through clkbuf_16 of two loads each, a trunk of
  pairs to each region tree and to the test clock mux.

The core's flops hang on one tree for each quarter that the lane stack's
middle lines cut the core into, and one more for each gap between two SRAMs
stacked in a column (four: one between the round-buffer macros, three
between the mask-store macros), which hold the read data registers of the
facing ports. A region tree has its head at the middle of its flops and
levels of clkbuf_16 below it, with every flop the same number of levels
down. Its buffers stay off the blocks. The test clock mux drives a
clkbuf_16 beside it, and that buffer the register file's tree, built the
same way.

Inside the lane, each clock gate gets a copy for every eighth of the lane
(four columns, two rows) that holds its registers, placed amid them, with
one clkbuf_16 behind each copy and slew-bound levels below it. The
free-running registers get one such tree for each eighth. A tree of
clkbuf_16 with the shortest path to every copy joins them to a buffer at
the lane's clock pin. The ungated part of that tree is built of inverter
pairs (a clkinv_8 into a clkinv_16) to 100 fF a net, and its nets whose
farthest load is over 150 um away route at twice the spacing. A clkbuf_16
net that reads over 0.125 ns on the estimate gets a twin beside its driver
on the same input, which takes one part of its loads, cut along x or y
where the larger part keeps the least load (a net of fewer than four loads
only where that saves 15%). The routing ECO does the same on the kit's
extraction above 0.140 ns, sizes smaller clock buffers up, and puts an
inverter pair in place of a clkbuf_16 whose loads no cut divides well. On
the routed lane-g6 no tree pin is over 0.150 ns at ss (0.144 ns at
worst).

Each branch is brought to the latest one at ss by single buffer stages at
its head, and a lane's branch counts with the insertion inside the lane, so
the lanes' flops are balanced with the core's own and not the lane pins.
In the core, each buffer below a region tree's head is a branch of its
own, and in the lane each gate copy and each free-running tree. The
SRAM clock pins hang from the tree next to the flops around them, with one
buffer for each 150 um between the two, and each is a branch of its own that
gains stages only while it is earlier than the target, and never sets it.
Trunks follow paths that cross no block. The branches are balanced
on a clock wire of 0.18 fF/um at ss, which is what the extraction gives the
trunks and upper tree nets, because the fitted mean of met3 and met4 over
all nets overstates it.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - block
     - size (um)
     - derivation
   * - SRAM 512x32
     - 683.1 x 416.54
     - kit LEF
   * - SRAM 256x32
     - 479.78 x 397.5
     - kit LEF
   * - lane
     - 733.2 x 497.76
     - 14,207 cells at a window of 7; its core area (724.0 x 486.9 um) is
       sized for a final utilization of 50%: the synthesized and scan cells
       (127,163 um2) and the 38.3% that taps, the clock tree, repair and
       diodes add to them, over 0.50, at the aspect ratio of 470 to 700
   * - lane stack
     - 733 x 2,081
     - 4 x 497.76 + 3 x 29.92 = 2,080.80, the lane pitch rounded down to
       the met3 pitch
   * - round-buffer column
     - 683 x 973
     - 683.1 wide, 2 x 416.54 + 60 + 2 x 40 = 973.08 high; the 15 um side
       clearances lie in the ingest strip and the load channel
   * - mask-store column
     - 480 x 1,890
     - 479.78 wide, 4 x 397.5 + 2 x 80 + 60 + 2 x 40 high; the side
       clearances lie in the spine and the 20 um east strip
   * - core
     - about 2,436 x 2,162
     - columns and spine side by side, with 110 um for ingest, 130 um for
       the load channel, 260 um for the spine and 20 um east of the mask
       store; the lane stack and a 60 um south strip in height, with a
       10 um margin all round; aspect ratio 1.13 against the limit of 1.5,
       about 5.27 mm2 against the specification's 5.65 mm2

The clock insertion limit of 6.0 ns from the ``clk`` pin to every flop and
macro clock pin is split as up to 2.5 ns from the pin to a lane's clock pin
and up to 3.5 ns inside the lane. The core's own flops and the SRAM clock
pins are balanced to the lanes' flops. The test clock mux and the clock gates
each cost a stage inside this budget, and skew stays within 0.8 ns. Both are
held on the late arrival at ss with the 5% late derate, on extracted
parasitics: insertion is the latest such arrival, and skew the spread of
them over every flop and macro clock pin of both levels. The derate between
a late launch and an early capture is left to the setup and hold checks.

The static IR drop limit of 3% per rail is shared between the levels as 1.0%
inside a lane and 2.0% from the core's supply pins to the lane and SRAM pins,
with 4 mA assumed for each SRAM. Sign-off takes it as 7.2 mW (4 mA at
1.8 V), which is more current at a lower supply, so the drop it reports is
pessimistic.

Read data of an SRAM is valid after the falling edge, so the path from the
macro's read data to its capture register has half a cycle (6.67 ns less the
macro's read delay and the uncertainty). The BIST compares in the same capture
registers, so it adds no cycle and no logic to that path.

The SRAMs have a typical view only, so every figure on their read capture
paths and input pins is an estimate, and so is their part of the power. On
core-g36 the worst read capture path has an estimated +2.806 ns of setup
slack at ss with the 10% SRAM derate (``dout0[10]`` of the first mask-store
macro) and +6.968 ns of hold slack at ff. The typical view gives that macro
0.36 ns from clock to read data, so the path would fail at ss only if the
macro took about 3.2 ns. The macros' input pins have an estimated +3.935 ns
of setup slack at ss and +0.317 ns of hold slack at ff. These figures come
from OpenSTA on the routed netlist of core-g36 with the kit's extraction of
each corner and the lanes' timing models, in ``func`` and ``bist``.

Lane port budgets
-----------------

The lane is signed off alone against port budgets that follow from the
core's floorplan. Their values and derivation, the drive and load, the hold
rule and the split of the clock insertion between the levels stand in the
lane port budget document, and ``make lane-budget-check`` holds the core to
its side of them in every mode.
