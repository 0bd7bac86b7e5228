Lane window depth and synthesis script
======================================

The plan sizes a lane at about 15,000 cells and lets the window depth move
between 7 and 11 once trial synthesis gives the area. The first ORFS
synthesis of the lane at a window of 9 used the delay-mapping script that the
project takes for its other logic, and gave 1.9 times the planned cells::

    28420 1.65E+05 cells        (synth_stat.txt, W=9, ABC_AREA=1, -noabc)
    wns          2.608 ns at ss_100C_1v60

The lane has no adders, so the delay script buys slack that the lane does not
need, with many small NAND and inverter cells. We placed the lane with the
stock script at three depths and with the delay script at a depth of 7.

.. list-table::
   :header-rows: 1

   * - window
     - script
     - synthesized cells
     - placed cell area (um2)
     - utilization
     - WNS at ss (ns)
   * - 9
     - delay
     - 28,420
     - 164,871 (synthesized)
     - 44.5%
     - +2.608
   * - 9
     - stock
     - 18,597
     - 190,256
     - 46.4%
     - +0.960
   * - 8
     - stock
     - 16,323
     - 162,443
     - 46.0%
     - +1.236
   * - 7
     - delay
     - 21,686
     - 153,785
     - 44.1%
     - +2.667
   * - 7
     - stock
     - 14,207
     - 140,849
     - 45.3%
     - +2.063

A window of 7 with the stock script comes nearest the plan's 15,000 cells and
keeps 2 ns of slack, so the lane is built that way. Its outline came out at
689.08 x 467.84 um, close to the plan's 700 x 470 um. The decode budget and
the throughput do not depend on the depth. The model's vectors were made
again at a depth of 7.

Not checked here: hold, clock tree and routing of the lane.
