The core's timing model against flat timing (model-g36)
========================================================

The chip will time ``scd_core`` on its Liberty models, one for each corner,
so we checked them against flat timing of the routed core. Run model-g36
rebuilt core-g36's three SPEF files, timing models and netlists from its
final database, with the commands and environment of the hand-off rules (one
``openroad`` session for each view), took lane-g6's netlist and final SPEF
files, and then ran ``make model-check`` on them. Nothing of either layout
was rebuilt.

The check times each model alone, as a cell in a netlist of its own, and the
core flat with the lanes' netlists and the SPEF of each level, both under the
flow SDC without driving cells that the models are written from. It then
reads the figures that ``write_timing_model`` puts in each arc: an input's
setup and hold against the clock edge at the core's ``clk`` pin, and an
output's arrival after that edge. The derates are set aside on both sides,
because the writer sets them aside too. The sample holds 36 ports: both ends
of the ``syn_``, ``cor_`` and ``apb_`` buses and their handshakes, five
``scan_in`` pins (the core's chain 0 and one chain of each lane), two
``scan_out`` pins, ``scan_en``, ``test_mode`` and both resets.

The tolerance is one-sided. A model that reads optimistic can hide a
violation in the chip, so it may differ from flat by 25 ps, half the 50 ps
hold uncertainty, which leaves the other half to the chip. A pessimistic
model only costs the chip slack, so it may read up to 100 ps late, a quarter
of the 0.4 ns setup uncertainty. The failing cases (a setup arc 0.1 ns
short, a missing clock-to-output arc, the slow model at the fast corner, a
missing file) fail in ``make checks-test``.

Results
-------

Model minus flat, at worst over the sample, in ns:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, other inputs
     - setup, lane scan inputs
     - hold, lane scan inputs
     - clock to output
     - share of the derates
     - failures
   * - ss_100C_1v60
     - -0.024 (``scan_en``)
     - -0.154 (``scan_in[19]``)
     - +0.154
     - +0.026 to +0.062
     - +0.76 setup, +0.46 hold, +0.43 output
     - 7
   * - tt_025C_1v80
     - -0.012
     - -0.071
     - +0.071
     - +0.017 to +0.040
     - +0.42, +0.24, +0.23
     - 4
   * - ff_n40C_1v95
     - -0.004
     - -0.043
     - +0.043
     - +0.012 to +0.031
     - +0.29, +0.16, +0.15
     - 1

On the inputs that reach no lane (``syn_``, ``cor_ready``, ``apb_``,
``scan_in[0]`` and both resets) model and flat agree within 1 ps. ``test_mode`` has no arc and no timed path,
since the flow SDC false-paths it. The check fails at every corner, on the
lane scan inputs alone::

    slow FAIL setup: scan_in[19] rise at the rise edge of clk: model -2.298 ns, flat -2.143 ns, -0.154 ns optimistic, limit 0.025 ns
    slow FAIL hold: scan_in[19] rise at the rise edge of clk: model 2.389 ns, flat 2.235 ns, +0.154 ns pessimistic, limit 0.100 ns
    fast FAIL setup: scan_in[19] fall at the rise edge of clk: model -0.870 ns, flat -0.826 ns, -0.043 ns optimistic, limit 0.025 ns

Run again with all 20 ``scan_in`` pins at ss and ff, eight of the 16 lane
scan inputs are over at ss (``scan_in[6]``, ``[12]`` and ``[14]`` to
``[19]``, worst ``scan_in[17]`` at -0.164 ns) and six at ff (worst -0.043 ns).

Causes
------

- Lane scan inputs. The core's model takes its figures through the lanes'
  models, whose setup and hold are taken at an ideal input slew, since the
  lane's views are written without driving cells. The core drives some lane
  scan pins through long nets: on ``scan_in[19]`` a buf_8 (``wire3899``)
  drives 0.170 pF, and the lane's first cell, a dlygate4sd3_1 hold buffer,
  sees 0.490 ns of slew and takes 1.188 ns at ss. The core's own sign-off
  reads the lanes' models too, so it is optimistic on these paths by the
  same amount. Flat timing covers them, and in shift, where they are
  timed, flat setup of core-g36 is +7.147 ns at worst.
- Outputs. ``write_timing_model`` puts the whole port net's capacitance on
  its driver and drops the wire's resistance, so every output reads 12 to
  62 ps late. That is pessimistic for setup and within the limit.
- Derates. The models carry none, and the core's own 5% would move flat
  setup and hold by up to 0.76 ns at ss. The chip must cover that at the
  core's ports, as the integration notes say.
- Without derates the flat earliest and latest arrival of each sampled
  output differ by 3 ps at most, so the models' hold error at the outputs is
  their lumped port net and the missing early derate. The output arrival
  table of the integration notes gives the flat earliest arrival of all 98
  outputs, written by ``make output-arrivals`` from this run's sessions.
- With an ideal clock, OpenSTA takes the core's insertion out of every arc
  (4.72 ns from ``cor_valid`` at ss), so the chip must time the models with
  a propagated clock.

Open
----

The lane scan inputs stay open. Writing the lane's models with the input
slew that the core gives its pins would remove the error, but that changes
the lane's views and so the core's flow, and it was not tried here. The
check was not run per mode, nor on the models' output slews and pin
capacitances, and it sees only the sampled ports. ``make model-check`` is
not part of ``make signoff`` or CI yet. The sessions took 72 to 79 s each,
three side by side on one thread each.
