First testbench runs on the core
================================

The testbench was written from the specification and run on the first
complete RTL. Ten of its twelve runs passed; two failed.

``reset_core`` failed on every lane whose first round after ``rst_n`` came
early::

    lane 2: packet for round 35, expected round 34   (cycle 2559, 84 errors)

``syn_ready`` rose three cycles after the reset synchronizer released, while
the settings' first load after reset comes on the third edge. Rounds taken
in between found every lane disabled and were dropped without an order error.
The specification says that no port accepts a transfer while the logic behind
it is in reset, and the settings are part of that logic. ``scd_control`` now
reports when the first load has happened, and ingest holds ``syn_ready`` low
until then.

``registers`` failed only on back-to-back APB transfers::

    write MAX_STEPS=3, read at once: reads 0x7 (the read's PWDATA was random)

The register file's clock comes through the test clock mux, one cell after
the testbench's ``pclk``. In a zero-delay simulation the testbench's changes
at the edge reached the register file before its own edge, so a write took
the next transfer's data. Real masters change their outputs after the edge,
so the testbench now drives APB inputs 1 ns after it. Transfers separated by
an idle cycle had passed before.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``reset_core``
     - fail
     - pass
   * - ``registers``
     - fail
     - pass
   * - all twelve
     - 10 pass
     - 12 pass; cycles per round 75, latency 70, BIST 20,508 cycles

Not covered by these runs: scan and test mode, latency under contention, and
X propagation (Verilator is two-state).
