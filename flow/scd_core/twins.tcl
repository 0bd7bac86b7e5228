# TWIN DRIVERS
# A clkbuf_16 that drives its net over the slew limit gets a twin on the
# same input, which takes the half of the loads farther from it. No load
# gains a stage. On signoff-core-g13 the upper nets of the region trees, a
# clkbuf_16 driving up to 17 clkbuf_16 over up to 800 um, read 0.55 to
# 0.61 ns at ss. The twin stands beside its original: put amid the loads
# that it takes, it hung up to 570 um more wire on the shared input net,
# whose far pins then read up to 0.88 ns (signoff-core-g19). The slew on
# these nets comes from the driver, not the wire, so halving each driver's
# load is what counts. Used by the clock tree stage and by the ECO.
proc pin_point {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set twins 0
proc split_to_twin {driver tag} {
    set output [get_nets -of_objects [get_pins $driver/X]]
    set input [get_nets -of_objects [get_pins $driver/A]]
    set loads [get_pins -of_objects $output -filter "direction == input"]
    if {[llength $loads] < 2} {
        return 0
    }
    set points {}
    foreach load $loads {
        lappend points [concat [pin_point $load] [list $load]]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set first [lrange $points 0 [expr {$half - 1}]]
    set second [lrange $points $half end]
    set from [pin_point [get_pins $driver/X]]
    set centres {}
    foreach group [list $first $second] {
        set x 0
        set y 0
        foreach point $group {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        lappend centres [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    }
    if {[distance [lindex $centres 0] $from] > [distance [lindex $centres 1] $from]} {
        set far $first
    } else {
        set far $second
    }
    incr ::twins
    set original [sta::sta_to_db_inst [get_cells $driver]]
    # Each stage names its twins apart, by its tag.
    set block [ord::get_db_block]
    set twin [odb::dbInst_create $block [$original getMaster] [$original getName]_twin${tag}_$::twins]
    set net [odb::dbNet_create $block [$twin getName]_net]
    $net setSigType CLOCK
    [$twin findITerm A] connect [[$original findITerm A] getNet]
    [$twin findITerm X] connect $net
    foreach point $far {
        set load [sta::sta_to_db_pin [lindex $point 2]]
        $load disconnect
        $load connect $net
    }
    $twin setLocation {*}[$original getLocation]
    $twin setPlacementStatus PLACED
    return 1
}

