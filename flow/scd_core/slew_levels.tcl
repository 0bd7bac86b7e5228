source flow/common/tree_geometry.tcl

# The core's tree stage still calls these by their old names.
interp alias {} level_centroid {} scd::centroid
interp alias {} level_pin_cap {} scd::pin_cap

# SLEW-BOUND TREE LEVELS
# Every buffer is a clkbuf_16 whose load, pins and a spanning tree of its
# wire, stays under the budget, and whose farthest load lies within the wire
# limit. At ss a clkbuf_16 gives about 0.14 ns of slew at 70 fF. The region
# trees that the tree builder made had one clkbuf_16 driving ten to fourteen
# leaf buffers across a region, up to 0.495 ns at ss on core-g32's global
# route. Buffers stay off the blocks, since a buffer that legalization pushes
# off an SRAM lands up to 200 um from its loads.
set level_wire_cap [expr {[lindex [dict get $scd::wire_rc scd_core slow clock] 1] * 1e-3}]
set level_budget 0.065
set level_wire_limit 250.0
set level_count 0

# A sink is {iterm x y cap}, in um and pF.
proc level_sink {iterm} {
    set box [$iterm getBBox]
    return [list $iterm [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [scd::pin_cap $iterm]]
}

# A point on a block moves to the nearest point outside its halo.
proc level_clear_point {x y} {
    set margin [expr {$::macro_halo + 2.0}]
    foreach box $::block_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 - $margin || $x >= $x1 + $margin || $y <= $y0 - $margin || $y >= $y1 + $margin} continue
        set moves [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                       [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]]
        set best {}
        set best_distance 1e9
        foreach move $moves {
            lassign $move mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$distance < $best_distance} {
                set best $move
                set best_distance $distance
            }
        }
        lassign $best x y
    }
    return [list $x $y]
}

# Whether a driver at {x y} can take the sinks. Buffers placed close
# together are pushed apart by legalization, so each clkbuf_16 load counts
# 10 um of wire on top of the spanning tree. A group whose straight span
# crosses a block is refused, since its wire would go round it.
proc level_fits {sinks x y} {
    set cap 0.0
    set points [list [list $x $y]]
    foreach sink $sinks {
        lassign $sink iterm sx sy sink_cap
        if {abs($sx - $x) + abs($sy - $y) > $::level_wire_limit} { return 0 }
        set cap [expr {$cap + $sink_cap}]
        lappend points [list $sx $sy]
    }
    if {$cap > $::level_budget} { return 0 }
    set spread 0.0
    foreach sink $sinks {
        if {[lindex $sink 3] > 0.005} { set spread [expr {$spread + 10.0}] }
    }
    if {$cap + $::level_wire_cap * ([scd::span $points] + $spread) > $::level_budget} { return 0 }
    foreach sink $sinks {
        if {![clear_segment [list $x $y] [lrange $sink 1 2]] && [clear_path [list $x $y] [lrange $sink 1 2]] eq ""} {
            return 0
        }
    }
    return 1
}

# Halves a set of sinks at the median of its longer side until every part
# fits a driver at its centroid.
proc level_groups {sinks} {
    if {[llength $sinks] == 1 || [level_fits $sinks {*}[level_clear_point {*}[scd::centroid $sinks]]]} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -real -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    return [concat [level_groups [lrange $sinks 0 [expr {$half - 1}]]] [level_groups [lrange $sinks $half end]]]
}

proc level_buffer {prefix x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::tree_cell]
    set name clkbuf_${prefix}_[incr ::level_count]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block clknet_${prefix}_$::level_count]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $::dbu) - [$master getWidth] / 2}] \
        [expr {round($y * $::dbu) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc level_move {sinks net} {
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# Builds levels of buffers under the net of a driver at {x y} until the
# driver can take the top level. Every sink gets the same number of levels.
# Each new buffer goes to the point nearest the driver, in tenths of the way
# from its group's centroid, from which it still takes its group.
proc slew_levels {prefix sinks x y net} {
    set levels 0
    while {![level_fits $sinks $x $y]} {
        set parents {}
        foreach group [level_groups $sinks] {
            lassign [level_clear_point {*}[scd::centroid $group]] gx gy
            foreach share {1.0 0.9 0.8 0.7 0.6 0.5 0.4 0.3 0.2 0.1} {
                lassign [level_clear_point [expr {$gx + $share * ($x - $gx)}] \
                             [expr {$gy + $share * ($y - $gy)}]] tx ty
                if {[level_fits $group $tx $ty]} {
                    set gx $tx
                    set gy $ty
                    break
                }
            }
            set buffer [level_buffer $prefix $gx $gy]
            level_move $group [[$buffer findITerm X] getNet]
            lappend parents [list [$buffer findITerm A] $gx $gy [scd::pin_cap [$buffer findITerm A]]]
        }
        set sinks $parents
        incr levels
        if {$levels > 12} { error "cts: the $prefix tree does not converge" }
    }
    level_move $sinks $net
    return $levels
}

# PAIR FEED
# Inverter pairs (insert_pair) drive the lane feed. At ss a pair takes
# 0.25 to 0.30 ns into 70 to 100 fF of wire with at most 0.14 ns of slew,
# about 0.7 ns/mm of clock wire, where a clkbuf_16 with the same slew takes
# about 1.1 ns/mm (a chain of each with its wire as a fixed load, OpenSTA at
# ss). The feed is a rectilinear Steiner arborescence from the driver, so
# every path from it is a shortest one, with a pair wherever the load below
# a point reaches the budget. The budget counts the fitted clock wire, and
# the feed runs alone in the lane channel, where the extraction of core-g5
# read a fifth less.
set feed_budget 0.110
set feed_wire_limit 500.0
set feed_count 0

# A feed sink is {pin x y cap} with an OpenSTA pin.
proc feed_pair {pending x y} {
    set input [insert_pair [lmap sink $pending { lindex $sink 0 }] [list $x $y] clk_feed_[incr ::feed_count]]
    return [list [list $input $x $y [scd::pin_cap [sta::sta_to_db_pin $input]]]]
}

# Carries a branch {cap path pending x y} up its edge to the point {x y},
# with a pair wherever the budget runs out on the way.
proc feed_edge {branch point} {
    lassign $branch cap path pending bx by
    set left [expr {abs([lindex $point 0] - $bx) + abs([lindex $point 1] - $by)}]
    set here [list $bx $by]
    while {$cap + $::level_wire_cap * $left > $::feed_budget || $path + $left > $::feed_wire_limit} {
        set step [expr {min(($::feed_budget - $cap) / $::level_wire_cap, $::feed_wire_limit - $path)}]
        set step [expr {max(0.0, min($step, $left))}]
        set here [scd::along $here $point $step]
        set pending [feed_pair $pending {*}$here]
        set cap [lindex $pending 0 3]
        set path 0.0
        set left [expr {$left - $step}]
    }
    return [list [expr {$cap + $::level_wire_cap * $left}] [expr {$path + $left}] $pending {*}$point]
}

proc feed_buffering {id} {
    lassign [lindex $::feed_nodes $id] x y children sink
    if {![llength $children]} {
        return [list [lindex $sink 3] 0.0 [list $sink] $x $y]
    }
    set branches [lmap child $children { feed_edge [feed_buffering $child] [list $x $y] }]
    while {1} {
        set cap 0.0
        set path 0.0
        foreach branch $branches {
            set cap [expr {$cap + [lindex $branch 0]}]
            set path [expr {max($path, [lindex $branch 1])}]
        }
        if {$cap <= $::feed_budget && $path <= $::feed_wire_limit} break
        set branches [lsort -real -decreasing -index 0 $branches]
        set branch [lindex $branches 0]
        if {[llength [lindex $branch 2]] == 1 && [lindex $branch 1] == 0.0} { error "cts: a feed branch cannot take a pair" }
        set input [lindex [feed_pair [lindex $branch 2] $x $y] 0]
        lset branches 0 [list [lindex $input 3] 0.0 [list $input] $x $y]
    }
    return [list $cap $path [concat {*}[lmap branch $branches { lindex $branch 2 }]] $x $y]
}

# Builds the feed from a driver at {x y} to the sinks, which sit on the
# driver's net, and leaves the top of the feed there.
proc feed_tree {sinks x y} {
    set ::feed_nodes {}
    set active {}
    foreach sink $sinks {
        lassign $sink iterm sx sy cap
        set id [llength $::feed_nodes]
        lappend ::feed_nodes [list $sx $sy {} $sink]
        lappend active $id
    }
    while {[llength $active] > 1} {
        set best -1
        for {set i 0} {$i < [llength $active]} {incr i} {
            lassign [lindex $::feed_nodes [lindex $active $i]] xi yi
            for {set j [expr {$i + 1}]} {$j < [llength $active]} {incr j} {
                lassign [lindex $::feed_nodes [lindex $active $j]] xj yj
                set mx [scd::meet $xi $xj $x]
                set my [scd::meet $yi $yj $y]
                set reach [expr {abs($mx - $x) + abs($my - $y)}]
                if {$reach > $best} {
                    set best $reach
                    set pair [list $i $j $mx $my]
                }
            }
        }
        lassign $pair i j mx my
        set id [llength $::feed_nodes]
        lappend ::feed_nodes [list $mx $my [list [lindex $active $i] [lindex $active $j]] {}]
        set active [lreplace $active $j $j]
        set active [lreplace $active $i $i]
        lappend active $id
    }
    set top [feed_buffering [lindex $active 0]]
    lassign [feed_edge $top [list $x $y]] cap path pending
    return $pending
}
