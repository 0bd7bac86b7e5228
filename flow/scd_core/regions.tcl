# CLOCK REGIONS
# The core's flops on clk hang on region trees, and a scan chain that passes
# from one region to another needs a lockup latch there. The lane stack's
# middle lines cut the core into four quarters, and each gap between two
# SRAMs stacked in one column is a region of its own: it holds the read
# registers of the SRAMs' facing ports, and a quarter's tree reached them
# round an SRAM. On core-g26 the west-south quarter's tree fed the read
# registers above the upper round-buffer SRAM from a buffer below it, over
# 1 mm of wire round the SRAM: 0.55 ns of slew at ss, and the latest clock
# pins of the core (5.667 ns at ss). A gap's own tree is entered by a trunk
# from its open end. Used by the scan stitch and by the tree stage, so that
# both see the same regions. Points and boxes are in database units, and a
# cell counts by the middle of its outline.

# Gaps narrower than this between two SRAMs of one column are regions.
set scd_gap_limit 150.0

proc scd_region_setup {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    set srams {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {$master eq "scd_lane"} {
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        } elseif {[string match sky130_sram_* $master]} {
            lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $xs]} {
        error "regions: no lane placed, so the clock regions are unknown"
    }
    set ::scd_stack_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set ::scd_stack_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

    # A gap: the SRAMs' common span in x, between the lower one's top and
    # the upper one's bottom.
    set gaps {}
    foreach lower $srams {
        foreach upper $srams {
            lassign $lower lx0 ly0 lx1 ly1
            lassign $upper ux0 uy0 ux1 uy1
            set x0 [expr {max($lx0, $ux0)}]
            set x1 [expr {min($lx1, $ux1)}]
            set gap [expr {$uy0 - $ly1}]
            if {$x1 > $x0 && $gap > 0 && $gap <= $::scd_gap_limit * $dbu} {
                lappend gaps [list $x0 $ly1 $x1 $uy0]
            }
        }
    }
    set ::scd_gaps [lsort -integer -index 1 [lsort -integer -index 0 $gaps]]
    return [llength $::scd_gaps]
}

# Gaps are named by letter, since the tree builder appends digits to the
# names of the nets that it makes.
proc scd_gap_letter {index} {
    return [string index abcdefghijklmnopqrstuvwxyz $index]
}

proc scd_region_at {x y} {
    set index 0
    foreach gap $::scd_gaps {
        lassign $gap x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return gap_[scd_gap_letter $index]
        }
        incr index
    }
    return [expr {$x < $::scd_stack_x ? "west" : "east"}]_[expr {$y < $::scd_stack_y ? "south" : "north"}]
}

proc scd_region_of {inst} {
    set box [$inst getBBox]
    return [scd_region_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scd_regions {} {
    set names {west_south west_north east_south east_north}
    for {set index 0} {$index < [llength $::scd_gaps]} {incr index} {
        lappend names gap_[scd_gap_letter $index]
    }
    return $names
}
