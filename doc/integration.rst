Integration notes
=================

These notes are for the team that places ``scd_core`` in the decoder ASIC.
The ports, registers and transfer rules are in the interface document, and
the decode in the specification.

Placement and neighbours
------------------------

The core is a rectangle of 2,436.16 x 2,162.40 um (aspect ratio 1.13) in
run core-g42, signed off with the lanes of run lane-g8c. The
syndrome pins are on the west edge, where the link receiver abuts, and the
correction pins on the east edge, where the transmitter abuts. Clock, reset,
APB and test pins are on the south edge. The ``clk`` pin stands 913 to
923 um from the south-west corner, below the channel that feeds the lanes'
clock pins, and the chip's clock should reach it there. The core routes on
met1 to met5 and its power grid uses met5 straps, so nothing of the chip
may route over it on met5.

- The link receiver and the transmitter must keep their clock arrival within
  0.8 ns of the core's. The core's port constraints already allow for that
  spread in both directions.
- The register block may be far away: the APB pins have 27 ns each way on a
  50 ns clock.
- ``syn_ready`` is registered inside the core and leaves 6.0 ns of the cycle
  to the receiver. ``cor_ready`` may arrive up to 5.3 ns after the clock.

Clocks and resets
-----------------

``clk`` (75 MHz) and ``pclk`` (20 MHz) are asynchronous, and every crossing
between them is inside the core. The clock insertion limit of 6.0 ns applies
from the ``clk`` pin to every flop and macro clock pin, inside the lanes too.
Both resets are active low and asynchronous. Each must be held low for at
least 200 ns with both clocks running, and they may be asserted in any order.
After ``rst_n`` the core loads the register settings again, so software need
not rewrite them. ``presetn`` alone leaves the lanes running on their
settings until its release, and then every lane is disabled.

Start-up sequence:

1. At power-up, assert ``presetn`` and ``rst_n`` together, because the
   settings crossing is cleared only while both are asserted. Release them
   in either order.
2. Write ``MAX_STEPS`` if 4 is not wanted.
3. Optionally run the memory BIST: write 1 to ``BIST_CONTROL`` and poll
   ``BIST_STATUS`` until ``done``, which takes about 20,500 ``clk`` cycles.
   Every fail bit must read 0.
4. Write ``LANE_ENABLE``. Each enabled lane starts a fresh window at its next
   round, whatever its tag.

Test
----

With ``test_mode`` = 1 the reset synchronizers pass their pins through and the
APB domain runs on ``clk``, so the whole core is tested with one clock.
Scan chains 0 to 3 are the core's own logic and chain ``4 + 4k + j`` is chain
``j`` of lane ``k``; each has its own ``scan_in`` and ``scan_out`` pin. Shift
runs at 25 MHz. The lane's placement writes its chain order to
``scan_chains.txt`` in its build folder, and the order of all 20 chains on
the final databases, lockup latches marked, is written by the generator of
the scan and BIST notes.

Views
-----

``make handoff`` writes the views of both levels to ``build/handoff``: GDS,
the abstract LEF with antenna gate areas on its inputs, one Liberty model and
one SPEF for each corner, the netlist with and without supplies, and the SDC
of each mode. Each SPEF comes from the kit's extraction rules of its corner
(maximum at ss, nominal at tt, minimum at ff), and each Liberty model is
written from the SPEF of its corner in a session of its own. The constraints
of the three modes are in ``constraints/scd_core/``.

The gate area on each input of the abstract is the sum of the gates that
the pin's net reaches inside the core. The abstract carries no figure for
the core's own metal between the pin and those gates, so a top's antenna
check sees only its own share of the net, and the top must leave room for
the core's metal on the pin's layer and above. Inside the core, the lanes'
inputs are handled this way: the core is laid out on a lane abstract that
gives every input 0.06 um2, and ``make antenna-levels-check`` adds the
lane's metal behind each pin to the core's.

Output arrivals for hold
------------------------

The models' clock-to-output arcs carry the latest arrival only, so they read
optimistic for hold, and ``write_timing_model`` has no option for the
earliest. The earliest arrival of every output at each corner is therefore
listed in the `output arrival table <output_arrivals.rst>`_, which ``make
model-check`` and ``make output-arrivals`` write from flat timing of the
routed core and lanes, so that the chip's hold can be closed without the flat
netlist. Its figures are those of run core-g42, the run whose views are
committed under ``views/``.

The models' arcs include the core's clock insertion, so the chip must time
them with a propagated clock. With an ideal clock the timer takes the
insertion out of every arc (4.72 ns from ``cor_valid`` at ss in core-g36's
model, timed in OpenSTA). The models carry no derate either: at ss the core's own 5%
derates move its flat setup and hold figures by up to 0.76 ns (run
model-g36), and the chip must cover that at the core's ports.
