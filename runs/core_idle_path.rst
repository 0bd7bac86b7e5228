Core placement and the datapath idle path
=========================================

The first placement of the core with the lanes at a window of 7 missed setup
at the slow corner on one endpoint by far more than on any other::

    slow corner: setup WNS -1.896 ns, TNS -5.545 ns
    u_commit/datapath_idle_reg/D   12.64   14.54   -1.90 (VIOLATED)
    u_peeler/sweep_defects[18]_reg/D   12.43   12.94   -0.51 (VIOLATED)

The idle flag ORs the busy bits of every unit, including the peeler's
``packet_active`` and the four lanes' ``sts_busy``. The peeler is placed in
the south-east corner and the commit logic west of the lanes, so the path
crossed the core twice inside one OR tree. Idle only admits a BIST run, and
with every lane disabled no new work can start, so it may read a cycle late.
The peeler's and the lanes' busy bits are now registered before they are
combined.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - worst endpoint
   * - core-place-w7-a
     - -1.896
     - -5.545
     - ``u_commit/datapath_idle_reg/D``
   * - core-place-w7-b
     - -0.135
     - -0.359
     - ``u_peeler/sweep_defects[33]_reg/D``

The remaining misses are peeler sweep registers, within the 0.67 ns that the
placement stage allows before the clock tree and timing repair. Hold at the
fast corner (-0.605 ns) is before any hold repair and is left to the stage
after the clock tree.
