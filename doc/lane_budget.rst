Lane port budget
================

The lane ``scd_lane`` is hardened once and placed four times in the middle
of the core, so it is signed off alone, against port budgets that stand for
the core around it. A lane loads its rounds from ingest on its west face,
sends its commit to the spine on its east face, and gets its settings,
reset, clock and test pins on its west face, up the load channel from the
south strip.
The budgets below follow from that floorplan. They are the values of the
lane's interface constraints, which every mode of the lane reads, and the
core's check of each lane port reads them from there.

Clock and reference
-------------------

The lane has one clock, ``clk``, at 13.333 ns in ``func`` and ``bist`` and
40 ns in ``shift``. Setup uncertainty is 0.4 ns and hold uncertainty 50 ps in
every mode, with 5% early and late derates. In the lane's own sign-off the
clock pin is driven by a clkbuf_8.

Every budget counts from the mean clock arrival at the lane's registers at
the corner being timed, not from the lane's clock pin. The lane's
constraints place each port delay on the register nearest that mean, so the
budgets hold wherever the core's tree delivers the clock, as long as the
core's own registers are balanced to the lane's.

Clock insertion
---------------

The insertion limit of 6.0 ns from the core's ``clk`` pin to every flop and
macro clock pin is split between the levels:

- up to 2.5 ns from the core's ``clk`` pin to a lane's clock pin;
- up to 3.5 ns from the lane's clock pin to its flops.

Both are held on the late, derated arrival at ss. The first split, before
any tree existed, was 3.5 ns to the lane pin and 2.5 ns inside. The trees
that were then built reach the lane pins in 1.64 to 1.91 ns at ss (early
and late arrival at the four pins of core-g36, read by
``make lane-budget-check``) and take 2.83 to 3.17 ns inside the lane
(lane-g6, kit extraction at ss), so the split now follows them. The lane's
slow timing model of lane-g6 gives 2.64 to 2.97 ns from its clock pin to its
registers.

Port budgets
------------

Inputs are budgeted with an input delay and outputs with an output delay,
both against ``clk``. The delay is the core's share of the 12.93 ns that
remain of the cycle after the setup uncertainty, and the lane keeps the
rest. The table gives both in ``func``.

Every input except ``clk`` is driven by a buf_4 and every output drives
10 fF in the lane's own sign-off. The lane's timing models are written
without the driving cells, so that the core does not count them twice.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - direction
     - core's share (ns)
     - lane keeps (ns)
   * - round load
     - ``rnd_valid``, ``rnd_data[39:0]``
     - input
     - 6.0
     - 6.93
   * -
     - ``rnd_ready``
     - output
     - 7.0
     - 5.93
   * - commit
     - ``msk_valid``, ``msk_data[127:0]``
     - output
     - 7.0
     - 5.93
   * -
     - ``msk_ready``
     - input
     - 6.0
     - 6.93
   * - settings
     - ``cfg_enable``, ``cfg_max_steps[2:0]``
     - input
     - 6.0
     - 6.93
   * - status
     - ``sts_busy``
     - output
     - 7.0
     - 5.93
   * - reset
     - ``rst_n``
     - input
     - 6.0
     - 6.93
   * - test
     - ``scan_in[3:0]``, ``scan_en``
     - input
     - 6.0
     - 6.93
   * -
     - ``scan_out[3:0]``
     - output
     - 7.0
     - 5.93

In ``shift`` the same delays apply to the 40 ns clock, so the lane keeps
33.6 ns after an input and 32.6 ns before an output. The reset is timed like
any input, for recovery and removal at the lane's flops, because the core's
synchronizer releases it on ``clk``. The top three bits of ``msk_data`` are
tied low inside the lane and have no timing arc.

Derivation
----------

The core's share of an input is the path from a core register across the
lane stack:

- 0.6 ns clock to output at the core register;
- 2.6 ns for up to 1,700 um of repeated wire, which reaches any of the four
  lanes (the longest case on core-t60 is lane 0's ``rst_n``, 1,695 um from
  ``u_reset_core``);
- 0.8 ns of skew between the core's tree and the lane's;
- 2.0 ns of margin.

That is 6.0 ns, and the lane keeps 12.93 - 6.0 = 6.93 ns.

The core's share of an output is the path from the lane face to a core
register:

- 3.0 ns for up to 2,000 um of wire;
- 1.4 ns for the AND-OR commit chain on the spine or the handshake logic;
- 1.0 ns of setup and skew at the core register;
- 1.6 ns of margin.

That is 7.0 ns, and the lane keeps 5.93 ns.

Hold
----

The minimum input and output delays are zero. The lane is signed off on the
assumption that an input changes no earlier than the lane's reference
clock, and it keeps its outputs until that clock plus the hold uncertainty.
Hold between the levels is closed at the core against the flat clock tree.
The core's side of the rule is:

- every lane input must change no earlier than the lane's reference;
- every core register fed by a lane output must meet hold with that output
  changing at the lane's reference plus 50 ps.

The rule applies at ss as well as at ff, because the lane is signed off
with the same minimum delays at both corners.

The core's side
---------------

``make lane-budget-check`` times the routed core in OpenSTA with the kit's
extraction of each corner and the lane's timing model of that corner, in
every mode, with setup and hold at both corners. It is part of
``make signoff``. It reads the budgets from the lane's mode constraints, and
for each lane it takes the reference as the mean of the early and late
clock at the lane's clock pin plus the mean of the model's shortest and
longest clock path inside the lane. Then, for every port of each of the
four lanes:

- an input must arrive, counted from the launching clock edge, no later
  than the reference plus the input delay, and no earlier than the
  reference plus the minimum delay;
- for an output, the lane may drive it until the reference plus the period,
  less the setup uncertainty and the output delay, and the core's path from
  the pin to its capturing register (or to a core output, with that port's
  own budget) must meet setup from that time. It must also meet hold from
  the reference plus the hold uncertainty, less the minimum delay.

A pin held constant by case analysis in a mode, and an output without an
arc in the model, is counted and named but not timed. A lane port without a
budget, a pin that no timed path reaches, or a path that starts or ends on
a clock other than ``clk``, fails. The check gives the worst margin of each
port group and names every failing lane pin. For setup and for hold at each
corner in each mode it also gives the worst margin over all pins and the
number of pins over.

Results on core-g42
-------------------

The check was run on the routed core of core-g42 with the views of
lane-g8c (``make lane-budget-check``, run checks-g42), at ss and at ff for
setup and for hold, in every mode. Each margin is in ns, with its pin
where the core uses more than its share. ``func`` and ``bist`` give the
same figures, and ``shift`` differs only in the test pins.

.. list-table::
   :header-rows: 1

   * - group
     - setup at ss
     - setup at ff
     - hold at ss
     - hold at ff
   * - round load inputs
     - +0.003 (``u_lane0/rnd_valid``)
     - +3.994
     - +1.578
     - +0.556
   * - round load output
     - +4.842
     - +6.285
     - +0.323
     - +0.081
   * - commit outputs
     - +0.459
     - +4.876
     - +0.272
     - +0.047 (``u_lane1/msk_valid``)
   * - commit input
     - +0.610
     - +4.081
     - +2.366
     - +0.770
   * - settings
     - +1.061
     - +4.312
     - +0.997
     - +0.317
   * - status
     - +3.985
     - +6.068
     - +0.506
     - +0.080
   * - reset
     - +0.665 (constant in ``shift``)
     - +4.199
     - +1.498
     - +0.478
   * - test inputs
     - -1.471 (``u_lane0/scan_in[2]``), all 16 pins over in ``func``;
       -4.534 (``u_lane0/scan_en``) in ``shift``
     - -0.131 (``u_lane0/scan_in[3]``), 8 pins over in ``func``;
       -1.158 (``u_lane0/scan_en``) in ``shift``
     - +0.428
     - +0.198
   * - test outputs
     - -0.749 (``u_lane0/scan_out[1]``), 8 of 16 pins over
     - +0.352
     - +0.500
     - +0.122

Every group but the lanes' test pins meets the budget, and hold meets the
rule on every pin in every mode at ss and at ff. The placement puts the
round load muxes with their select flops in the load channel, the commit
arbitration on the spine level with the middle of the stack, and each
lane's ``msk_ready`` gate on the spine in front of its pin. The round bus
and ``rnd_valid`` are repeated by a buf_16 every 300 um, the upper lanes'
scan inputs every 600 um. The ECO holds every path from a lane output to
this rule with a margin of 0.03 ns.

The test pins of the lanes come straight from and go straight to the
core's own test pins in the south strip, which have 5.3 ns in and 6.0 ns
out of their own, so the derivation above does not hold for them. Lane 0's
scan inputs cross 2.1 mm. ``scan_en`` also passes a hold delay cell at the
core's port, 1.15 ns at ss, which hold at the core's own scan flops in
``shift`` needs, ahead of the whole tree. Flat timing meets setup at ss
(+0.041 ns). The check does not time ``msk_data[125]`` to
``msk_data[127]``, which are tied low inside the lane and have no arc in
its model.
