Unconnected supplies after placement
====================================

A check of every instance's supply pins on the placed lane of run
lane-place-w7 found that the cells added by placement repair had none::

    Error: 9000 supply pins on no net, first u_grow/place1211/VGND
    u_grow/place1211/VNB u_grow/place1211/VPB u_grow/place1211/VPWR ...

The power grid stage runs ``global_connect`` once, before placement adds
buffers, and nothing ran it again. ``check_power_grid`` had reported every
shape of VDD and VSS connected, because it looks at the grid, not at the
cells. Both levels' placement stages now run ``global_connect`` after
legalization and stop when any supply pin is left on no net
(``flow/common/supplies.tcl``). The message above is the check failing on
the database from before the fix. Rebuilt from a clean checkout, the lane
and the core pass it with unchanged figures (lane WNS +2.063 ns, 45.3%; core
WNS -0.135 ns, TNS -0.359 ns).
