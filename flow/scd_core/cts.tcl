source flow/scd_core/settings.tcl
source flow/scd_core/stage_report.tcl
source flow/scd_core/hold.tcl
source flow/common/supplies.tcl
set build $::env(CORE_BUILD)
read_db $build/4_place.odb
source flow/scd_core/corners.tcl
read_sdc flow/scd_core/flow.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_cell sky130_fd_sc_hd__clkbuf_16

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Buffered wire from one point to another along a path that crosses no
# block, with a repeater at most every pair_span um and one at the far end
# that drives the loads. The loads sit on the net that feeds the wire.
# Returns the input pin of the first repeater. A given number of stages
# overrides the span and uses clkbuf_16, and with lead set every repeater
# sits at the start of its span instead, so the net that feeds the wire gets
# none of it.
set block_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend block_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
    }
}
set core_box [lmap value [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
                              [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] { microns $value }]

# A point within 1 um of a block's edge counts as clear, since the tree's
# buffers are legalized against the edges.
proc on_block {x y} {
    foreach box $::block_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 + 1.0 && $x < $x1 - 1.0 && $y > $y0 + 1.0 && $y < $y1 - 1.0} {
            return 1
        }
    }
    return 0
}

proc clear_segment {a b} {
    lassign $a ax ay
    lassign $b bx by
    set steps [expr {max(1, int((abs($bx - $ax) + abs($by - $ay)) / 10.0))}]
    for {set step 0} {$step <= $steps} {incr step} {
        if {[on_block [expr {$ax + ($bx - $ax) * $step / $steps}] [expr {$ay + ($by - $ay) * $step / $steps}]]} {
            return 0
        }
    }
    return 1
}

# The first leg of an L path that crosses no block, x or y, or nothing.
proc clear_path {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    foreach {first corner} [list x [list $x1 $y0] y [list $x0 $y1]] {
        if {[clear_segment $from $corner] && [clear_segment $corner $to]} {
            return $first
        }
    }
    return ""
}

# Corner points of the shortest path from one point to another that crosses
# no block: an L, or else a Z through a clear column or row, searched every
# 10 um. A trunk of core-g5 ran straight across both round-buffer SRAMs,
# and the router took it round them on 1.5 mm of met1 to met4, 0.35 ns late.
proc clear_corners {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    switch [clear_path $from $to] {
        x { return [list [list $x1 $y0]] }
        y { return [list [list $x0 $y1]] }
    }
    lassign $::core_box left bottom right top
    set best {}
    set best_length 1e9
    for {set x $left} {$x <= $right} {set x [expr {$x + 10.0}]} {
        set corners [list [list $x $y0] [list $x $y1]]
        set length [expr {abs($x - $x0) + abs($y1 - $y0) + abs($x1 - $x)}]
        if {$length < $best_length && [clear_segment $from [lindex $corners 0]] \
                && [clear_segment [lindex $corners 0] [lindex $corners 1]] && [clear_segment [lindex $corners 1] $to]} {
            set best $corners
            set best_length $length
        }
    }
    for {set y $bottom} {$y <= $top} {set y [expr {$y + 10.0}]} {
        set corners [list [list $x0 $y] [list $x1 $y]]
        set length [expr {abs($y - $y0) + abs($x1 - $x0) + abs($y1 - $y)}]
        if {$length < $best_length && [clear_segment $from [lindex $corners 0]] \
                && [clear_segment [lindex $corners 0] [lindex $corners 1]] && [clear_segment [lindex $corners 1] $to]} {
            set best $corners
            set best_length $length
        }
    }
    if {![llength $best]} {
        puts "cts: no clear path from $from to $to"
        return [list [list $x1 $y0]]
    }
    return $best
}

# The point a given distance along a path of points.
proc point_along {points distance} {
    set point [lindex $points 0]
    foreach next [lrange $points 1 end] {
        lassign $point ax ay
        lassign $next bx by
        set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$distance <= $leg} {
            set fraction [expr {$leg > 0 ? $distance / $leg : 0.0}]
            return [list [expr {$ax + ($bx - $ax) * $fraction}] [expr {$ay + ($by - $ay) * $fraction}]]
        }
        set distance [expr {$distance - $leg}]
        set point $next
    }
    return $point
}

# A repeated wire whose span is not given is built of inverter pairs, a
# clkinv_8 driving a clkinv_16 beside it. At ss, with 0.12 ns at its input,
# a pair takes 0.262 ns into 100 fF with 0.119 ns of slew, where a
# clkbuf_16 takes 0.339 ns with 0.181 ns. The clkbuf_16 repeaters every
# 700 um of core-g32 gave the trunks up to 0.25 ns of slew at ss. 420 um of
# clock wire and the next pair's 21.6 fF come to about 110 fF on the fitted
# clock wire, and to about 95 fF on the 0.170 fF/um that the trunks had in
# the extraction of core-g5.
set pair_span 420.0
proc insert_pair {loads point name} {
    set block [ord::get_db_block]
    set input [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]
    set first [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8] ${name}_a]
    set second [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16] ${name}_b]
    set middle [odb::dbNet_create $block ${name}_mid]
    set output [odb::dbNet_create $block ${name}_net]
    $middle setSigType CLOCK
    $output setSigType CLOCK
    foreach load $loads {
        set iterm [sta::sta_to_db_pin $load]
        $iterm disconnect
        $iterm connect $output
    }
    [$first findITerm A] connect $input
    [$first findITerm Y] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $output
    set x [expr {round([lindex $point 0] * $::dbu)}]
    set y [expr {round([lindex $point 1] * $::dbu)}]
    $first setLocation $x $y
    $second setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
    $first setPlacementStatus PLACED
    $second setPlacementStatus PLACED
    return [get_pins ${name}_a/A]
}

proc clock_route {prefix loads from to {stages 0} {lead 0}} {
    set points [concat [list $from] [clear_corners $from $to] [list $to]]
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set pairs [expr {!$stages}]
    if {$pairs} {
        set stages [expr {max(1, int(ceil($length / $::pair_span)))}]
    }
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set point [point_along $points [expr {$length * ($stage - $lead) / $stages}]]
        if {$pairs} {
            set loads [insert_pair $loads $point ${prefix}_$stage]
            continue
        }
        set buffer [insert_buffer -load_pins $loads -buffer_cell $::tree_cell -location $point \
                        -buffer_name ${prefix}_$stage -net_name ${prefix}_${stage}_net]
        set loads [get_pins [get_full_name $buffer]/A]
    }
    return $loads
}

# Input pin of the buffer that drives the net of a pin.
# A pair counts as one buffer, so its clkinv_8 gives the input.
proc driver_input {pin} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set input [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    if {[get_property [get_cells -of_objects $driver] ref_name] eq "sky130_fd_sc_hd__clkinv_16"} {
        return [driver_input $input]
    }
    return $input
}

proc location {pin} {
    return [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] { microns $value }]
}

# The point just outside the keep-out of a block, in front of one of its pins.
proc outside_pin {iterm} {
    set box [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set faces [dict create \
        west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}] \
        south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}]]
    set reach [expr {round(($::macro_halo + 10.0) * $::dbu)}]
    switch [lindex [lsort -stride 2 -index 1 -integer $faces] 0] {
        west { set x [expr {[$macro xMin] - $reach}] }
        east { set x [expr {[$macro xMax] + $reach}] }
        south { set y [expr {[$macro yMin] - $reach}] }
        north { set y [expr {[$macro yMax] + $reach}] }
    }
    return [list [microns $x] [microns $y]]
}

# Middle of the bounding box of a list of points.
proc middle {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# CLOCK SINKS
# Only the core's flops and latches stay on clk for the tree builder. The
# lanes and the test clock mux come off it and get branches of their own,
# since both must be reached well ahead of the flops. The SRAM clock pins
# come off too and are hung on the finished tree next to the flops around
# them.
set register_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}
set lane_pins {}
set sram_pins {}
set mux_pins {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "scd_lane"} {
        lappend lane_pins $pin
    } elseif {[string match sky130_sram_* $master]} {
        lappend sram_pins $pin
    } elseif {![dict exists $register_pins [get_full_name $pin]]} {
        lappend mux_pins $pin
    }
}
if {[llength $mux_pins] != 1 || ![llength $lane_pins] || ![llength $sram_pins]} {
    error "cts: expected one test clock mux, the lanes and the SRAMs on clk, found\
           [llength $mux_pins], [llength $lane_pins] and [llength $sram_pins]"
}
set mux_pin [lindex $mux_pins 0]
set test_clock_net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $mux_pin] -filter "direction == output"]]
foreach pin [concat $lane_pins $sram_pins $mux_pins] {
    disconnect_pin clk $pin
}
puts "cts: [llength $lane_pins] lane and [llength $sram_pins] SRAM clock pins and [get_full_name $mux_pin] taken off clk"

# ROOT
# One buffer at the clock pin takes the port's edge and feeds three
# branches: the core's tree, the lanes and the test clock mux.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_point [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
                    [microns [expr {max([$pin_box yMin], [$core yMin])}]]]
set root [get_full_name [insert_buffer -net clk -buffer_cell $tree_cell -location $root_point \
                             -buffer_name clk_root -net_name clk_trunk]]

# CORE TREES
# The lane stack splits the core's flops into a west and an east column. One
# tree over both put its upper buffers over the lanes, and legalization moved
# them up to 400 um onto long wires, so the flops north-west of the stack came
# 1 ns after the others (core-g1: 5.33 to 6.34 ns at ss). A tree for each
# column still spread its flops over 1.05 ns at ss on the fitted wire model,
# the far end of each column last (core-cts-x1: 4.89 to 5.95 ns), so each
# column is split again at the middle of the stack's height, and each of the
# four quarters gets a tree of its own, as does each gap between two stacked
# SRAMs (regions.tcl). The balancing below brings them to one
# target. Only clkbuf_16 is a tree buffer, so the tree builder leaves the
# clkbuf_8 at the head of each tree in place. The heads are fixed while the
# trees are built, because the tree builder would otherwise move them to the
# middle of their sinks.
source flow/scd_core/regions.tcl
puts "cts: [scd_region_setup] gaps between stacked SRAMs get trees of their own"

# A scan lockup latch must open on the launching flop's tree, wherever it
# was placed, so it takes that flop's region. Its D pin is reached through
# any buffers that placement repair put on the scan net.
proc launching_clock_pin {latch} {
    set pin [get_pins [get_full_name $latch]/D]
    for {set depth 0} {$depth < 10} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        foreach name {CLK CLK_N} {
            set clock [get_pins -quiet [get_full_name $cell]/$name]
            if {$clock ne ""} {
                return $clock
            }
        }
        set pin [get_pins -quiet [get_full_name $cell]/A]
        if {$pin eq ""} break
    }
    error "scan lockup latch [get_full_name $latch] has no launching flop"
}

proc region_of {pin} {
    set cell [get_cells -of_objects $pin]
    if {[string match sky130_fd_sc_hd__dlxtn_* [get_property $cell ref_name]]} {
        set pin [launching_clock_pin $cell]
    }
    return [scd_region_of [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
}
set regions [scd_regions]

# LOCKUP LATCHES AFTER PLACEMENT
# Legalization moves some flops across the edge of a region after the
# chains are stitched, and a chain then passes from one region's tree to
# another without a lockup latch. Each such step gets a latch here, placed
# on its launching flop. It joins that flop's leaf once the trees are built,
# so that the trees stay as the tree builder made them.
# The chain elements that a scan net feeds through repeaters: a flop by its
# SCD pin, a lockup latch by its D pin.
proc chain_next {net {depth 0}} {
    if {$net eq "NULL" || $depth > 20} {
        return {}
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match sky130_fd_sc_hd__dlxtn_* $master])} {
            lappend found $iterm
        } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[chain_next [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

set root_net [[[sta::sta_to_db_inst [get_cells $root]] findITerm X] getNet]
set latch_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set latch_index 0
foreach inst [$block getInsts] {
    if {[regexp {^scan_lockup_[0-9]+_([0-9]+)$} [$inst getName] -> index]} {
        set latch_index [expr {max($latch_index, $index)}]
    }
}
set added_latches 0
set late_latches {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set previous NULL
    for {set step 0} {$step < 100000} {incr step} {
        set found [chain_next $net]
        if {[llength $found] != 1} break
        set iterm [lindex $found 0]
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D"} {
            set previous NULL
            set net [[$inst findITerm Q] getNet]
            continue
        }
        set clock [$inst findITerm CLK]
        if {$previous ne "NULL" && $clock ne "NULL" && [$clock getNet] eq $root_net \
                && [[$previous findITerm CLK] getNet] eq $root_net \
                && [scd_region_of $previous] ne [scd_region_of $inst]} {
            set feed [$iterm getNet]
            set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_[incr latch_index]]
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            set latched [odb::dbNet_create $block scan_lockup_net_${chain}_$latch_index]
            [$latch findITerm D] connect $feed
            [$latch findITerm Q] connect $latched
            lappend late_latches [list $latch $previous]
            $iterm disconnect
            $iterm connect $latched
            incr added_latches
        }
        set previous $inst
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            set output [$inst findITerm Q_N]
        }
        set net [$output getNet]
    }
}
global_connect
puts "cts: $added_latches lockup latches added where a chain changes region"

set flops [get_pins -of_objects [get_nets -of_objects [get_pins $root/X]] -filter "direction == input"]
set region_flops [dict create]
foreach pin $flops {
    dict lappend region_flops [region_of $pin] $pin
}

# Each region's tree hangs below a clkbuf_16 at the middle of its flops,
# which a trunk from the root reaches round the blocks.
source flow/scd_core/slew_levels.tcl

# A region's head goes to its flops' centroid, or, where that lies on a
# block, to the point outside the block from which an L-shaped path clears
# the blocks to the most flops. On trial core-t60 the west-north quarter's
# centroid fell on the upper round-buffer SRAM, the nearest clear point lay
# east of it, and the ingest flops west of it could not be reached, so the
# levels did not converge.
proc region_head {sinks} {
    lassign [level_centroid $sinks] x y
    set margin [expr {$::macro_halo + 2.0}]
    set candidates [list [list $x $y]]
    foreach box $::block_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 - $margin || $x >= $x1 + $margin || $y <= $y0 - $margin || $y >= $y1 + $margin} continue
        set candidates [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                            [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]]
    }
    set best {}
    foreach candidate $candidates {
        set point [level_clear_point {*}$candidate]
        set reached 0
        foreach sink $sinks {
            set to [lrange $sink 1 2]
            if {[clear_segment $point $to] || [clear_path $point $to] ne ""} {
                incr reached
            }
        }
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $reached > [lindex $best 1] || ($reached == [lindex $best 1] && $distance < [lindex $best 2])} {
            set best [list $point $reached $distance]
        }
    }
    return [lindex $best 0]
}

set core_roots {}
foreach region $regions {
    set pins [dict get $region_flops $region]
    set sinks [lmap pin $pins { level_sink [sta::sta_to_db_pin $pin] }]
    set top [region_head $sinks]
    set head [get_full_name [insert_buffer -load_pins $pins -buffer_cell $tree_cell -location $top \
                                 -buffer_name clk_core_${region}_root -net_name clk_core_$region]]
    dict set core_roots $region $head
    set levels [slew_levels core_$region $sinks {*}$top [sta::sta_to_db_net [get_nets -of_objects [get_pins $head/X]]]]
    puts [format "cts: %s tree over %d flops, %d levels" $region [llength $pins] $levels]
    clock_route clk_core_${region}_trunk [list [get_pins $head/A]] $root_point $top 0 1
}

# The test clock mux drives a clkbuf_16 beside it, and that buffer the APB
# flops' tree.
set mux_cell [get_cells -of_objects $mux_pin]
set mux_location [location [get_pins [get_full_name $mux_cell]/X]]
set test_pins [get_pins -of_objects $test_clock_net -filter "direction == input"]
set test_sinks [lmap pin $test_pins { level_sink [sta::sta_to_db_pin $pin] }]
set test_head [get_full_name [insert_buffer -load_pins $test_pins -buffer_cell $tree_cell \
                                  -location $mux_location -buffer_name clk_test_root -net_name clk_test_tree]]
set levels [slew_levels test $test_sinks {*}$mux_location [sta::sta_to_db_net [get_nets -of_objects [get_pins $test_head/X]]]]
puts [format "cts: test clock tree over %d flops, %d levels" [llength $test_pins] $levels]
global_connect
detailed_placement
set_propagated_clock [all_clocks]

foreach pair $late_latches {
    lassign $pair latch flop
    [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
}

# LEAVES
# The tree builder leaves a few flops on a net that also feeds leaf buffers,
# one stage early and at the end of a long wire. Each moves to the nearest
# leaf buffer of its own region's tree; a lockup latch takes its launching
# flop's region, as above (on core-g18 two latches went to the nearest leaf
# of another region).
proc is_tree_input {pin} {
    return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $::tree_cell}]
}

proc nearest {point cells {clear 0}} {
    set best {}
    set distance 1e9
    foreach cell $cells {
        set from [location [get_pins $cell/A]]
        lassign $from x y
        set gap [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$gap < $distance && (!$clear || [clear_path $from $point] ne "")} {
            set best $cell
            set distance $gap
        }
    }
    return [list $best $distance]
}

set leaves {}
set strays {}
foreach pin [dict get [clock_sinks] core] {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {![is_tree_input [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]} continue
    set feeds_buffers 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[is_tree_input $load]} {
            set feeds_buffers 1
            break
        }
    }
    if {$feeds_buffers} {
        lappend strays $pin
    } else {
        dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
    }
}
foreach pin $strays {
    set region [region_of $pin]
    set own_leaves [lsearch -all -inline [dict keys $leaves] *clk_core_${region}*]
    if {![llength $own_leaves]} {
        error "cts: no leaf of the $region tree for [get_full_name $pin]"
    }
    lassign [nearest [location $pin] $own_leaves] leaf distance
    disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
    connect_pin [get_full_name [get_nets -of_objects [get_pins $leaf/X]]] $pin
    puts [format "cts: %s moved to leaf %s, %.0f um away" [get_full_name $pin] $leaf $distance]
}

# SRAM CLOCK PINS
# Each SRAM clock pin gets a chain of buffers from the tree above the
# nearest leaf buffer, one level and one buffer for every sram_span um
# between the two, so the pin sees as many buffers as the flops near it.
# The chain starts beside the buffer whose input net it joins, and every
# buffer leads its span, so that net carries no long wire. Only leaves with
# a path to the pin that crosses no block are taken.
set sram_span 150.0
set sram_heads [dict create]
foreach pin $sram_pins {
    set point [outside_pin [sta::sta_to_db_pin $pin]]
    lassign [nearest $point [dict keys $leaves] 1] leaf distance
    set stages [expr {max(1, int(ceil($distance / $sram_span)))}]
    set head [get_pins $leaf/A]
    for {set level 1} {$level < $stages} {incr level} {
        set head [driver_input $head]
    }
    connect_pin [get_full_name [get_nets -of_objects $head]] $pin
    dict set sram_heads [get_full_name $pin] \
        [clock_route clk_[string map {/ _} [get_full_name $pin]] [list $pin] [location $head] $point $stages 1]
    puts [format "cts: %s from %s, %.0f um, %d buffers" [get_full_name $pin] \
              [get_full_name [get_nets -of_objects $head]] $distance $stages]
}

# LANE FEED
# Each lane clock pin gets a clkbuf_16 of its own in front of it, which the
# balancing pads. A pair beside the root heads the feed, and below it a
# budgeted tree of pairs (slew_levels.tcl) runs up the channel in front of
# the lanes' clock pins to those buffers. With clkbuf_16 every 700 um on an
# equal-arm tree the feed read up to 0.25 ns of slew at ss (core-g32). Pairs
# on the same tree read 0.18 ns at its taps and reached the lanes 0.3 ns
# later, and this feed about 0.2 ns earlier (core-s1 and core-s4).
set trunk [get_full_name [get_nets -of_objects [get_pins $root/X]]]
foreach pin $lane_pins {
    connect_pin $trunk $pin
}
set lane_head [insert_pair $lane_pins $root_point clk_lane_head]
set feed_sinks {}
foreach pin $lane_pins {
    set point [outside_pin [sta::sta_to_db_pin $pin]]
    set lane [get_full_name [get_cells -of_objects $pin]]
    set driver [get_full_name [insert_buffer -load_pins [list $pin] -buffer_cell $tree_cell -location $point \
                                   -buffer_name clk_${lane}_feed -net_name clk_${lane}_feed_net]]
    set input [get_pins $driver/A]
    lappend feed_sinks [list $input {*}$point [level_pin_cap [sta::sta_to_db_pin $input]]]
}
feed_tree $feed_sinks {*}$root_point
puts "cts: lane feed of $feed_count pairs"

# TEST CLOCK MUX
# In test mode clk reaches the APB flops through the mux and their own tree,
# so the mux gets a branch of its own that is padded below. The pclk port's
# driver reached the mux with 0.227 ns of slew at ss, so a clkbuf_16 at the
# pin takes the wire.
set pclk_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
insert_buffer -net pclk -buffer_cell $tree_cell -buffer_name clk_pclk_root -net_name clk_pclk_trunk \
    -location [list [microns [expr {([$pclk_box xMin] + [$pclk_box xMax]) / 2}]] \
                   [microns [expr {max([$pclk_box yMin], [$core yMin])}]]]
set mux_box [[sta::sta_to_db_inst [get_cells -of_objects $mux_pin]] getBBox]
set mux_point [list [microns [$mux_box xMin]] [microns [$mux_box yMin]]]
connect_pin $trunk $mux_pin
set mux_head [get_full_name [insert_buffer -load_pins [list $mux_pin] -buffer_cell $tree_cell -location $mux_point \
                                 -buffer_name clk_test_head -net_name clk_test_head_net]]
clock_route clk_test [list [get_pins $mux_head/A]] $root_point $mux_point 0 1

# ROOT FAN-OUT
# The root drives the lane feed's head and one clkbuf_16 beside it, which
# drives the heads of the region and test trunks through clkbuf_16 of at
# most two pairs each. With three, those nets read 0.153 ns at ss on the
# global route of core-s3.
set trunk_heads [lsearch -all -inline -not -exact [lmap pin [get_pins -of_objects [get_nets $trunk] -filter "direction == input"] { get_full_name $pin }] [get_full_name $lane_head]]
set region_root [get_full_name [insert_buffer -load_pins $trunk_heads -buffer_cell $tree_cell -location $root_point \
                                    -buffer_name clk_region_root -net_name clk_region_trunk]]
set fanouts 0
for {set first 0} {$first < [llength $trunk_heads]} {incr first 2} {
    insert_buffer -load_pins [lrange $trunk_heads $first [expr {$first + 1}]] -buffer_cell $tree_cell \
        -location $root_point -buffer_name clk_region_fanout -net_name clk_region_fanout_net
    incr fanouts
}
puts "cts: [llength $trunk_heads] trunk heads on $fanouts clkbuf_16 behind the region root"

# TRUNK DETOURS
# A pair is sized for pair_span um of wire, but the global route takes a
# trunk round full met4 tracks. On core-g41 two trunks ran north beside the
# lanes' load pins, where the round load buses fill met4, and were routed
# 100 um further west and back: 594 um of wire for 389 um planned, 127 fF
# and 0.170 ns of slew at ss. A trial global route of the placed design
# finds such nets, and each pair net routed more than 60 um longer than a
# span gets another pair halfway along its planned path, before the branches
# are balanced. The trial's routes are then dropped. The gcells and pin
# offsets add up to 20 um to a route, and on the same layout a 476 um feed
# net read 101 fF, while 580 um read 113 fF and 0.155 ns.
proc route_length {net} {
    set gcell 0
    set length 0
    set extents {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set gcell [expr {$gcell ? min($gcell, $width, $height) : min($width, $height)}]
        lappend extents [expr {max($width, $height)}]
    }
    foreach extent $extents {
        incr length [expr {$extent - $gcell}]
    }
    return [microns $length]
}

source flow/scd_core/route_layers.tcl
global_connect
detailed_placement
estimate_parasitics -placement
pin_access
global_route -congestion_iterations 100 -critical_nets_percentage 10 -resistance_aware -allow_congestion
set detours {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp {^clk_.*_[0-9]+_net$} $name]} continue
    set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    if {[get_property [get_cells -of_objects $driver] ref_name] ne "sky130_fd_sc_hd__clkinv_16" || [llength $loads] != 1} continue
    set length [route_length $net]
    if {$length <= $pair_span + 60.0} continue
    set from [location $driver]
    set to [location [lindex $loads 0]]
    set points [concat [list $from] [clear_corners $from $to] [list $to]]
    set planned 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set planned [expr {$planned + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    insert_pair $loads [point_along $points [expr {$planned / 2}]] [string range $name 0 end-4]_split
    lappend detours [format "%s %.0f um for %.0f um" $name $length $planned]
}
foreach net [$block getNets] {
    $net clearGuides
}
puts "cts: [llength $detours] pair nets routed over [expr {$pair_span + 60.0}] um, each split by a pair: [join $detours {, }]"
global_connect
detailed_placement

# CLOCK WIRE
# The fitted clock wire is the mean of met3 and met4 over every routed net,
# 0.2135 fF/um at ss. In the extraction of core-g5 the tree's own nets had
# 0.195 fF/um and the trunks, alone in their channels, 0.170, so the
# branches were balanced on clock wire 15% too heavy. Every core branch is
# clock wire from the pin on, but a lane's branch holds 2.7 ns of extracted
# insertion inside the lane, and after routing the core's regions came up to
# 0.4 ns before the lanes' flops. The branches are balanced on 0.18 fF/um,
# a sixth less, at every corner. The tree builder keeps the fitted wire,
# which sized the leaves for the clock-pin slew.
set clock_wire_scale [expr {0.18 / 0.2135}]
foreach corner [sta::scenes] {
    lassign [dict get $scd::wire_rc scd_core $corner clock] ohms farads
    set_wire_rc -corner $corner -clock -resistance [expr {$ohms * 1e-3}] \
        -capacitance [expr {$farads * $clock_wire_scale * 1e-3}]
}

# BALANCING
# Each branch is brought to the latest one at ss by clkbuf_2 stages in front
# of its head, until it lies within half a stage. A lane counts with the
# clock insertion inside it, so its pin is reached that much earlier than
# the core's flops. Each SRAM clock pin is a branch of its own, which can
# only gain stages and does not set the target: at the tree stage of core-g5
# the chains clocked an SRAM 0.28 ns before the earliest flop.
proc branch_middle {branch} {
    lassign $branch head sinks offset
    lassign [clock_span $sinks clk slow] early late middle
    return [expr {$middle + $offset}]
}

proc update_placement {} {
    detailed_placement
    estimate_parasitics -placement
}

proc add_stage {branch} {
    lassign $branch head sinks offset stages
    set inst [sta::sta_to_db_inst [get_cells -of_objects $head]]
    lassign [$inst getLocation] x y
    set stage [get_full_name [insert_buffer -load_pins $head -buffer_cell $::stage_cell \
                                  -location [list [microns $x] [microns $y]] \
                                  -buffer_name clk_balance -net_name clk_balance_net]]
    return [list [get_pins $stage/A] $sinks $offset [linsert $stages 0 $stage]]
}

# Takes out the stage at the head of a branch and joins its load to its input.
proc remove_stage {branch} {
    lassign $branch head sinks offset stages
    set stages [lassign $stages stage]
    set input [get_nets -of_objects [get_pins $stage/A]]
    set output [get_nets -of_objects [get_pins $stage/X]]
    set load [get_pins -of_objects $output -filter "direction == input"]
    disconnect_pin $output $load
    delete_instance [get_cells $stage]
    delete_net $output
    connect_pin [get_full_name $input] $load
    return [list $load $sinks $offset $stages]
}

# TWIN DRIVERS
# The tree builder left clkbuf_16 on the upper nets of the region trees
# with up to 270 fF (clkbuf_0_clk_core_west_south: 0.416 ns at ss on the
# extraction of signoff-core-g18). The ECO's twins on such nets, which came
# after the balance, made their region up to 0.4 ns early: skew 1.063 ns
# in flat timing and port skew 0.558 ns (core-g20). So each tree clkbuf_16
# whose loads see more than 0.30 ns at ss on the placement estimate gets its
# twin here, before the branches are balanced, for up to three rounds. The
# estimate read up to 0.49 ns inside the tree where the extraction read up
# to 0.56 ns (core-g18).
source flow/scd_core/twins.tcl
update_placement
for {set round 0} {$round < 3} {incr round} {
    set split 0
    foreach cell [get_cells -filter "ref_name == $tree_cell" *] {
        set name [get_full_name $cell]
        if {![string match *clk* $name]} continue
        set worst 0.0
        foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $load slew_max])}]
        }
        if {$worst > 0.30} {
            incr split [split_to_twin $name 5]
        }
    }
    update_placement
    puts "cts: twin round $round, $split tree nets split"
    if {!$split} break
}

update_placement
set sinks [clock_sinks]
lassign [lane_latency slow] lane_early lane_late
set region_sinks [dict create]
foreach pin [dict get $sinks core] {
    dict lappend region_sinks [region_of $pin] $pin
}
set branches [dict create test [list [driver_input $mux_pin] [dict get $sinks test] 0.0 {}]]
# Each buffer below a region's head is a branch of its own, since the wire
# below it differs from its neighbours' (on the global route of core-s3 one
# of the four below the west-north head clocked its flops 0.1 to 0.45 ns
# before the others).
proc head_child {pin head} {
    set child {}
    for {set depth 0} {$depth < 20} {incr depth} {
        set cell [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
        if {$cell eq $head} {
            return $child
        }
        set child $cell
        set pin [get_pins $cell/A]
    }
    return {}
}

dict for {region head} $core_roots {
    set children [dict create]
    foreach pin [dict get $region_sinks $region] {
        dict lappend children [head_child $pin $head] $pin
    }
    if {[dict size $children] < 2 || [dict exists $children {}]} {
        dict set branches core_$region [list [get_pins $head/A] [dict get $region_sinks $region] 0.0 {}]
        continue
    }
    dict for {child pins} $children {
        dict set branches core_${region}_[string map {clkbuf_core_ {} _twin t} $child] [list [get_pins $child/A] $pins 0.0 {}]
    }
}
dict for {name head} $sram_heads {
    dict set branches sram_$name [list $head [list [get_pins $name]] 0.0 {}]
}
foreach pin [dict get $sinks lane] {
    dict set branches [get_full_name [get_cells -of_objects $pin]] \
        [list [driver_input $pin] [list $pin] [expr {($lane_early + $lane_late) / 2}] {}]
}
set middles [dict map {name branch} $branches { branch_middle $branch }]
dict for {name middle} $middles {
    puts [format "cts: branch %-10s %.3f ns at ss before padding" $name $middle]
}

# The delay of one stage is measured on the branch furthest from the target.
set stage_cell sky130_fd_sc_hd__clkbuf_2
set target [tcl::mathfunc::max {*}[lmap {name middle} $middles {
    expr {[string match sram_* $name] ? 0.0 : $middle}
}]]
set earliest [lindex [lsort -stride 2 -index 1 -real $middles] 0]
set before [dict get $middles $earliest]
dict set branches $earliest [add_stage [dict get $branches $earliest]]
update_placement
dict set middles $earliest [branch_middle [dict get $branches $earliest]]
set stage_delay [expr {[dict get $middles $earliest] - $before}]
puts [format "cts: one %s stage takes %.3f ns at ss" $stage_cell $stage_delay]

for {set round 0} {$round < 6} {incr round} {
    set changed 0
    dict for {name branch} $branches {
        set count [expr {round(($target - [dict get $middles $name]) / $stage_delay)}]
        for {} {$count > 0} {incr count -1} {
            set branch [add_stage $branch]
            incr changed
        }
        for {} {$count < 0 && [llength [lindex $branch 3]]} {incr count} {
            set branch [remove_stage $branch]
            incr changed
        }
        dict set branches $name $branch
    }
    update_placement
    set middles [dict map {name branch} $branches { branch_middle $branch }]
    puts [format "cts: balancing round %d, %d stages changed, branches %.3f to %.3f ns for %.3f" \
              $round $changed [tcl::mathfunc::min {*}[dict values $middles]] \
              [tcl::mathfunc::max {*}[dict values $middles]] $target]
    if {!$changed} break
}
dict for {name branch} $branches {
    puts [format "cts: branch %-10s %.3f ns at ss with %d stages" $name [dict get $middles $name] [llength [lindex $branch 3]]]
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc flow/scd_core/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired to a margin first, because hold repair then takes setup
# slack on the input port paths, whose clock paths see 5% derates on more
# than 5 ns of insertion.
repair_timing -setup -setup_margin 0.4 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -verbose
set left [repair_hold_leftovers 0.05 {
    detailed_placement -max_displacement {1000 200}
    estimate_parasitics -placement
}]
if {[llength $left]} {
    puts "hold: no setup slack to mend [join $left {, }]"
}
detailed_placement -max_displacement {1000 200}

# Nets of cells that legalization moved far are repaired again.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
detailed_placement -max_displacement {1000 200}
check_placement -verbose

# SUPPLIES
global_connect
scd_check_supplies

estimate_parasitics -placement
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5
stage_report 5_cts

write_db $build/5_cts.odb
