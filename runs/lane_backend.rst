Lane clock tree and global route
================================

The lane at a window of 7 was taken through the clock tree, timing repair
against the built tree and global routing with antenna repair
(``make grt-lane``). The stage reports read::

    stage        5_cts
    setup        wns 1.815 ns, tns 0.000 ns at ss_100C_1v60, 0 endpoints failing
    hold         wns 0.050 ns, tns 0.000 ns at ff_n40C_1v95, 0 endpoints failing
    clock        insertion 2.017 to 2.459 ns, skew 0.442 ns at ss_100C_1v60
    stage        6_1_grt
    setup        wns 1.089 ns, tns 0.000 ns at ss_100C_1v60, 0 endpoints failing
    hold         wns 0.056 ns, tns 0.000 ns at ff_n40C_1v95, 0 endpoints failing
    clock        insertion 2.000 to 2.511 ns, skew 0.510 ns at ss_100C_1v60
    utilization  48.6% of 310678 um2 (cells, taps, tree, repair, diodes)
    antennas     0 nets over the ratio after repair

Global routing ends with no overflow (met1 79%, met2 59%, met3 63% and met4
12% used). Earlier trial global routes from scratch scripts overflowed, with
edges on met1 to met3 over capacity. The stage that passes moves the fifteen
clock gates from the east face, where the placer had left them beside their
enable logic, to the middle of the lane before building the tree; which of
the changes between the trials removed the overflow was not separated.

Two figures are over their budgets and stay open:

- insertion reaches 2.511 ns at ss against the 2.5 ns that the lane may
  use of the 6.0 ns limit;
- clock-pin slew is up to 0.22 ns over all corners; sign-off's limit is
  150 ps at the typical corner, which this report does not separate.

Detailed routing, fill, the final database and the GDS stages are written
(``make gds-lane``) but had not finished when this record was made, so no
DRC count, extracted timing or sign-off run of the routed lane exists yet.
Met4 carries only 12% of the demand, which leaves room if detailed routing
crowds met1.
