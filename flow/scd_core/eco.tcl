source flow/scd_core/settings.tcl
source flow/scd_core/stage_report.tcl
source flow/scd_core/antennas.tcl
source flow/scd_core/hold.tcl
source flow/common/supplies.tcl
set build $::env(CORE_BUILD)

# ROUNDS
# The ECO runs in three rounds, each on the kit's extraction of the
# database before it: 6_2_route to 6_3_eco, 6_3_eco to 6_4_eco and 6_4_eco
# to 6_5_eco. A round's hold buffers and reroutes change the extracted load
# of other nets: signoff-core-g18, after one round, read 39 pins over the
# slew limit at ss (up to 0.562 ns) and two syn_ input paths 0.011 ns short
# of setup, and signoff-core-g21, after two, one SRAM output 0.25 fF over
# its capacitance limit.
set input $::env(CORE_ECO_INPUT)
set output $::env(CORE_ECO_OUTPUT)

# CORNERS
# Sign-off times hold at tt too, where core-g4 missed by up to 0.15 ns while
# the flow timed only ss and ff, so the ECO reads all three corners. The
# SRAMs have a typical view only, which every corner reads.
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow typical fast
foreach {corner cell_label} {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} {
    read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$cell_label.lib
    read_liberty -corner $corner $::env(LANE_VIEWS)/scd_lane_$cell_label.lib
    foreach lib [glob $::env(SRAM_VIEWS)/sky130_sram_*_TT_1p8V_25C.lib] {
        read_liberty -corner $corner $lib
    }
}
read_db $build/$input.odb
source flow/common/wire_rc.tcl
scd::apply_wire_rc scd_core
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set ::clock_tree_built 1
read_sdc flow/scd_core/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# What the route left is reported on the kit's extraction of each corner, as
# sign-off reads it.
read_spef -corner slow $::env(CORE_SPEF_SLOW)
read_spef -corner typical $::env(CORE_SPEF_TYPICAL)
read_spef -corner fast $::env(CORE_SPEF_FAST)
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# ROUTING VIOLATIONS
# A net that the router left with a violation loses its wires and is routed
# again, after the cells around it have been repaired and legalized.
set drc_nets {}
set report [open $build/reports/${input}_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend drc_nets $name
        }
    }
}
close $report
set drc_nets [lsort -unique $drc_nets]
puts "eco: [llength $drc_nets] nets with routing violations: [join $drc_nets {, }]"

# Pins and places of every net, to find the nets that the repair touches.
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# SCOPE
# The ECO mends what the route left: nets with routing violations, drivers
# too weak for their extracted load, and antennas. Buffers that repair adds
# after routing are judged on bare wire, since their nets have no extracted
# parasitics, and legalization moved some of them 400 um off the lanes and
# SRAMs onto long nets: setup fell from -0.52 to -9.67 ns and slew failed at
# 2,612 pins (signoff-core-g1-eco). repair_design's sizing stopped on routes
# that the route stage's diodes had left without their pins (RSZ-0074), so
# the drivers are swapped directly below. Timing is closed before routing.
# Only resized cells may move in legalization.
set before [net_shapes]
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] [$inst getMaster]
    }
}
global_route -start_incremental

# HOLD BUFFERS BEYOND THEIR NEED
# The tree stage mends hold leftovers on placement parasitics, a buf_1 a
# round (hold.tcl). On core-g39 it strung 15 of them ahead of the peeler's
# cor_round and cor_data registers, on the cor_ready paths: once routed and
# extracted they read +0.62 ns of hold at ff and -0.23 ns of setup at ss,
# and repair_timing could not mend setup past them. On each path short of
# setup, hold buffers are taken out while hold through them keeps 0.15 ns
# at every corner. The resizer refuses them on nets with extracted
# parasitics (RSZ-0097), so each one's loads move to its input net by hand.
proc hold_buffer_delay {name corner} {
    set delay 0.0
    foreach path [find_timing_paths -path_delay min -corner $corner -through [get_pins $name/A] -group_path_count 1] {
        set in ""
        foreach point [get_property $path points] {
            set pin_name [get_full_name [get_property $point pin]]
            if {$pin_name eq "$name/A"} {
                set in [get_property $point arrival]
            } elseif {$pin_name eq "$name/X" && $in ne ""} {
                set delay [expr {[get_property $point arrival] - $in}]
            }
        }
    }
    return $delay
}

proc hold_slack_through {name corner} {
    set slack 1e9
    foreach path [find_timing_paths -path_delay min -corner $corner -through [get_pins $name/A] -group_path_count 1] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

proc surplus_hold_buffers {setup_margin hold_margin} {
    set corners {fast typical slow}

    # Each search frees the paths of the one before, so the hold buffers
    # along every path are read out first.
    set chains {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set chain {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {![string match hold* [lindex [split $name /] end]]} continue
            if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [get_property $cell ref_name]]} continue
            if {[lsearch -exact $chain $name] < 0} {
                lappend chain $name
            }
        }
        if {[llength $chain]} {
            lappend chains $chain
        }
    }

    # Every hold path through a chain passes the buffers already chosen, so
    # their delay counts against each corner's budget first.
    set chosen {}
    foreach chain $chains {
        foreach corner $corners {
            set budget($corner) 1e9
            set spent($corner) 0.0
            foreach name $chain {
                set budget($corner) [expr {min($budget($corner), [hold_slack_through $name $corner])}]
                set delay($name,$corner) [hold_buffer_delay $name $corner]
                if {[dict exists $chosen $name]} {
                    set spent($corner) [expr {$spent($corner) + $delay($name,$corner)}]
                }
            }
        }
        foreach name $chain {
            if {[dict exists $chosen $name]} continue
            set fits 1
            foreach corner $corners {
                if {$spent($corner) + $delay($name,$corner) > $budget($corner) - $hold_margin} {
                    set fits 0
                }
            }
            if {!$fits} continue
            foreach corner $corners {
                set spent($corner) [expr {$spent($corner) + $delay($name,$corner)}]
            }
            dict set chosen $name 1
        }
    }
    return [dict keys $chosen]
}

proc remove_hold_buffer {name} {
    set in_net [get_nets -of_objects [get_pins $name/A]]
    set out_net [get_nets -of_objects [get_pins $name/X]]
    if {[llength [get_ports -quiet -of_objects $out_net]]} {
        return 0
    }
    foreach pin [get_pins -of_objects $out_net -filter "direction == input"] {
        disconnect_pin $out_net $pin
        connect_pin $in_net $pin
    }
    disconnect_pin $in_net [get_pins $name/A]
    delete_instance [get_cells $name]
    delete_net $out_net
    return 1
}

set removed 0
foreach name [surplus_hold_buffers 0.15 0.15] {
    incr removed [remove_hold_buffer $name]
}
puts "eco: $removed hold buffers taken out"
report_worst_slack -max
report_worst_slack -min

# SLEW
# The driver of each pin over a slew or capacitance limit on the extracted
# parasitics takes the next larger cell of its kind, for up to three rounds.
# It is swapped in place and only it moves in legalization, so the routes of
# other nets stay. On core-x2 after routing, 330 pins were over, most of them
# behind single-drive gates in the peeler, such as an xnor2_1 with 200 um of
# wire (1.69 ns).
# The list of violators leaves out a pin that misses its limit by less than
# the timer's rounding: u_round_buffer/u_high/u_sram/dout0[4] read 27.81 fF
# against 27.56 fF on core-g22 and was not listed, though sign-off failed it.
# The verbose report of the worst pin of each kind does show it, so that pin
# is added.
proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s.*VIOLATED} $line all name]} {
            lappend pins $name
        }
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -verbose
    set text [sta::redirect_string_end]
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {^Pin (\S+)} $line all name]} {
            set worst $name
        } elseif {$worst ne "" && [string match *VIOLATED* $line]} {
            lappend pins $worst
        }
    }
    return [lsort -unique $pins]
}

proc larger_master {master} {
    if {![regexp {^(.*_)([0-9]+)$} [$master getName] all stem size]} {
        return NULL
    }
    set best NULL
    set best_size 0
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            if {![regexp {^(.*_)([0-9]+)$} [$candidate getName] all candidate_stem candidate_size]} continue
            if {$candidate_stem ne $stem || $candidate_size <= $size} continue
            set cells [get_lib_cells -quiet */[$candidate getName]]
            if {$cells eq "" || [get_property [lindex $cells 0] dont_use]} continue
            if {$best eq "NULL" || $candidate_size < $best_size} {
                set best $candidate
                set best_size $candidate_size
            }
        }
    }
    return $best
}

# Drivers of the nets that hold those pins, each once.
proc violator_drivers {} {
    set drivers {}
    foreach name [limit_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    return [dict keys $drivers]
}

set sized 0
for {set round 0} {$round < 3} {incr round} {
    set drivers [violator_drivers]
    set changed 0
    foreach name $drivers {
        # The database's names escape brackets, so the cell is found through
        # the timer: by name, findInst missed every cell in a generate block
        # (u_commit/g_chain[2].u_low/_207_ kept 0.763 ns on core-g21).
        set cell [get_cells -quiet $name]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set master [larger_master [$inst getMaster]]
        if {$master eq "NULL"} continue
        replace_cell [get_cells $name] [$master getName]
        incr changed
    }
    incr sized $changed
    puts "eco: slew round $round, [llength $drivers] drivers, $changed sized up"
    if {!$changed} break
}
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# TWIN DRIVERS
# A clkbuf_16 that still drives its net over the slew limit on the
# extraction gets a twin beside it (twins.tcl). The tree stage splits the
# heavy tree nets already, before it balances the branches; a twin here
# comes after the balance and makes its branch early, so it is the last
# resort.
source flow/scd_core/twins.tcl

set split_drivers 0
set seen {}
foreach name [violator_drivers] {
    set cell [get_cells $name]
    if {[get_property $cell ref_name] ne "sky130_fd_sc_hd__clkbuf_16"} continue
    if {[string match *_twin* [get_name $cell]] || [dict exists $seen $name]} continue
    dict set seen $name 1
    incr split_drivers [split_to_twin $name [lindex [split $output _] 1]]
}

# Sign-off holds clock pins to 150 ps at tt, and on signoff-core-g13 two
# flops that the tree stage had moved to a leaf 198 um away read 172 ps. A
# leaf whose flops see more than 0.22 ns at ss is split the same way. The
# ratio of the two corners is about 1.5: a flop at 0.232 ns at ss read
# 152 ps at tt on signoff-core-g26.
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "scd_lane"} continue
    if {[get_property $pin slew_max] <= 0.22} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell ref_name] ne "sky130_fd_sc_hd__clkbuf_16"} continue
        if {[string match *_twin* [get_name $cell]] || [dict exists $seen [get_full_name $cell]]} continue
        dict set seen [get_full_name $cell] 1
        incr split_drivers [split_to_twin [get_full_name $cell] [lindex [split $output _] 1]]
    }
}
puts "eco: $split_drivers clkbuf_16 nets split with a twin driver"

# A twin whose half of the loads held only antenna diodes drives nothing:
# in core-g40's first round u_peeler/place5158_twin3_1 took the two diodes
# at the far end of a signal net, 840 um from its driver, and sign-off
# would read 0.54 ns of slew at ss on that unloaded wire. Such a twin is
# taken out and its diodes go back to the original's net.
set block [ord::get_db_block]
set idle_twins 0
foreach twin [$block getInsts] {
    if {![regexp "^(.*)_twin[lindex [split $output _] 1]_\[0-9\]+\$" [$twin getName]]} continue
    set twin_net [[$twin findITerm X] getNet]
    set diodes {}
    set loads 0
    foreach iterm [$twin_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            lappend diodes $iterm
        } else {
            incr loads
        }
    }
    if {$loads} continue
    regexp "^(.*)_twin\[0-9\]+_\[0-9\]+\$" [$twin getName] match original_name
    set original_net [[[$block findInst $original_name] findITerm X] getNet]
    foreach iterm $diodes {
        $iterm disconnect
        $iterm connect $original_net
    }
    odb::dbInst_destroy $twin
    odb::dbNet_destroy $twin_net
    incr idle_twins
}
puts "eco: $idle_twins twins without a load taken out"

# LONG NETS
# A driver that is already the largest of its kind can still leave its far
# pins over the limit, as the peeler's and mask store's repeaters on nets
# that the route took round the SRAMs did on core-g5, up to 0.92 ns. The
# far loads of each such net get a buf_8 of their own, on a row halfway
# between the driver and their middle, or as near halfway as a row allows.
# Over the lane stack the nearest row is one of the repeater rows in the
# middle of a channel, up to 300 um north or south of the straight path.
set dbu [$block getDbUnitsPerMicron]
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set block_boxes {}
set halo [expr {round(($macro_halo + 2.0) * $dbu)}]
set row_reach [expr {round(300.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend block_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                 [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# The middle of the nearest row above or below a point, within reach, that
# lies away from the blocks.
proc nearest_row {x y reach} {
    set best ""
    set best_distance $reach
    foreach box $::row_boxes {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1} continue
        set row_y [expr {($y0 + $y1) / 2}]
        set distance [expr {abs($row_y - $y)}]
        if {$distance <= $best_distance && ![inside $x $row_y $::block_boxes]} {
            set best [list [expr {round($x)}] $row_y]
            set best_distance $distance
        }
    }
    return $best
}

# Whether a straight run between two points keeps off the blocks, tested
# every 10 um.
proc keeps_off_blocks {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set steps [expr {max(1, int((abs($x1 - $x0) + abs($y1 - $y0)) / (10.0 * $::dbu)))}]
    for {set step 0} {$step <= $steps} {incr step} {
        if {[inside [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}] $::block_boxes]} {
            return 0
        }
    }
    return 1
}

# The corners of a path between two points that keeps off the blocks: an L,
# or else the shortest Z through a clear column or row. Between two lane
# channels the L path crosses a lane, and on core-g31 the buffer put halfway
# along it stood in a channel beside its driver: the router took the net
# round the lane, and its far pin read 1.05 ns at ss.
proc route_corners {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
        if {[keeps_off_blocks $from $corner] && [keeps_off_blocks $corner $to]} {
            return [list $corner]
        }
    }
    set best [list [list $x1 $y0]]
    set best_length inf
    set die [[ord::get_db_block] getDieArea]
    set pitch [expr {round(10.0 * $::dbu)}]
    for {set x [$die xMin]} {$x <= [$die xMax]} {incr x $pitch} {
        set corners [list [list $x $y0] [list $x $y1]]
        set length [expr {abs($x - $x0) + abs($y1 - $y0) + abs($x1 - $x)}]
        if {$length < $best_length && [keeps_off_blocks $from [lindex $corners 0]]
                && [keeps_off_blocks {*}$corners] && [keeps_off_blocks [lindex $corners 1] $to]} {
            set best $corners
            set best_length $length
        }
    }
    for {set y [$die yMin]} {$y <= [$die yMax]} {incr y $pitch} {
        set corners [list [list $x0 $y] [list $x1 $y]]
        set length [expr {abs($y - $y0) + abs($x1 - $x0) + abs($y1 - $y)}]
        if {$length < $best_length && [keeps_off_blocks $from [lindex $corners 0]]
                && [keeps_off_blocks {*}$corners] && [keeps_off_blocks [lindex $corners 1] $to]} {
            set best $corners
            set best_length $length
        }
    }
    return $best
}

# A pin in a block's halo is moved to the nearest edge of the halo, so that
# the path's search starts outside it. On core-g39 a driver in the round
# buffer's halo failed every path, and the buffer put halfway stood beside
# it: the router took the net round the SRAM, 262 fF, and its far pins read
# 0.69 ns at ss.
proc out_of_blocks {point} {
    lassign $point x y
    foreach box $::block_boxes {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        set steps [list [expr {$x - $x0}] [list [expr {$x0 - 1}] $y] \
                        [expr {$x1 - $x}] [list [expr {$x1 + 1}] $y] \
                        [expr {$y - $y0}] [list $x [expr {$y0 - 1}]] \
                        [expr {$y1 - $y}] [list $x [expr {$y1 + 1}]]]
        set best_distance inf
        foreach {distance place} $steps {
            if {$distance < $best_distance} {
                set best_distance $distance
                set point $place
            }
        }
        lassign $point x y
    }
    return $point
}

# The length of that path. Loads go to the new buffer where it is nearer
# along the path: on core-g39 a far pin behind the round buffer lay 436 um
# from its driver straight through the SRAM but 555 um from the buffer
# halfway round it, stayed on the driver and read 0.61 ns at ss.
proc route_length {from to} {
    set start [out_of_blocks $from]
    set end [out_of_blocks $to]
    set path [concat [list $from $start] [route_corners $start $end] [list $end $to]]
    set length 0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set length [expr {$length + [distance $a $b]}]
    }
    return $length
}

# The point on that path that lies on a row and away from the blocks,
# nearest to halfway, between 30% and 70%. Where no row lies on the path,
# the nearest row beside the halfway point.
proc halfway_on_row {from to} {
    set start [out_of_blocks $from]
    set end [out_of_blocks $to]
    set path [concat [list $from $start] [route_corners $start $end] [list $end $to]]
    set length 0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set length [expr {$length + [distance $a $b]}]
    }
    set points {}
    foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7} {
        set along [expr {$length * $share}]
        foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
            set leg [distance $a $b]
            if {$along <= $leg} break
            set along [expr {$along - $leg}]
        }
        lassign $a ax ay
        lassign $b bx by
        set fraction [expr {$leg > 0 ? double($along) / $leg : 0.0}]
        set x [expr {$ax + ($bx - $ax) * $fraction}]
        set y [expr {$ay + ($by - $ay) * $fraction}]
        if {[inside $x $y $::row_boxes] && ![inside $x $y $::block_boxes]} {
            return [list [expr {round($x)}] [expr {round($y)}]]
        }
        lappend points $x $y
    }
    foreach {x y} $points {
        set place [nearest_row $x $y $::row_reach]
        if {$place ne ""} {
            return $place
        }
    }
    return ""
}

set violators_cache [limit_violators]
set split_nets 0
set no_row {}
set seen {}
foreach name $violators_cache {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1

    # A net that this step made, or one that a twin now shares, is left
    # alone: on core-g13 the far half of a split net was split again, nine
    # times over.
    if {[string match eco_slew_net* [get_full_name $net]] || [string match *_twin*_net [get_full_name $net]]} continue
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    # Placement repair also drives signal nets with clkbuf_16, such as
    # u_commit/wire10998 on core-g29, 725 um from its load across a lane
    # (0.70 ns at ss), so only clock nets are left to the twins.
    if {[sta::is_clock $driver]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set far {}
    foreach load $loads {
        if {[lsearch -exact $violators_cache [get_full_name $load]] >= 0} {
            lappend far $load
        }
    }
    if {![llength $far]} {
        set far $loads
    }
    set from [pin_point $driver]
    set x 0
    set y 0
    foreach load $far {
        lassign [pin_point $load] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set to [list [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]]
    set place [halfway_on_row $from $to]
    if {$place eq ""} {
        lappend no_row [get_full_name $net]
        continue
    }
    set moved {}
    foreach load $loads {
        if {[route_length $place [pin_point $load]] < [route_length $from [pin_point $load]]} {
            lappend moved $load
        }
    }
    if {![llength $moved]} continue
    insert_buffer -load_pins $moved -buffer_cell sky130_fd_sc_hd__buf_8 \
        -location [list [expr {double([lindex $place 0]) / $dbu}] [expr {double([lindex $place 1]) / $dbu}]] \
        -buffer_name eco_slew -net_name eco_slew_net
    incr split_nets
}
puts "eco: $split_nets long nets split, [llength $no_row] without a row on the way: [join $no_row {, }]"
report_check_types -max_slew -max_capacitance -violators

# SETUP
# Hold buffers on the syn_ input paths, with the port budgets, left two of
# them 0.011 ns short of setup at ss after the first round
# (signoff-core-g18). Setup is repaired on the extracted parasitics before
# hold, by sizing and buffering only: no buffer is taken out, since hold
# buffers would go.
# A margin of 0.03 ns left syn_lane[0] to u_ingest/syn_ready_reg 0.008 ns
# short after the reroute (signoff-core-g21), and 0.05 ns left it 0.027 ns
# short in flat timing (core-g22), where the port budgets count from the
# mean arrival over the lanes' flops too, and 0.1 ns left it 0.002 ns short
# there (core-g23).
# repair_timing builds its buffer trees from the global routes, which the
# cells sized and the buffers put in above have left behind their pins: on
# core-g38's second round it stopped with an error on u_ingest/_0341_, whose
# route reached one of its two pin places (RSZ-0074). Ending the incremental
# route routes the changed nets again, and a new one starts for the repairs
# below. On the same database repair_timing then warned that it could not
# buffer six drivers in u_ingest (RSZ-0075), sized and buffered the rest and
# went on.
global_route -end_incremental
global_route -start_incremental
repair_timing -setup -setup_margin 0.15 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
report_worst_slack -max

# HOLD
# The kit's extraction of core-g4 read hold misses of up to 0.15 ns, where
# the global route had read +0.015 ns at ff: scan hops between flops of two
# regions' trees and round-buffer read selects, worst at tt, which the flow
# had not timed. They are repaired at all three corners on the extracted
# parasitics. The new nets have no extracted wire, which for a buffer beside
# its load changes little. A margin of 0.03 ns left six syn_ input paths
# 0.018 ns short at ff after the reroute (signoff-core-g4).
# A delay cell of drive 1 left 0.59 ns of slew at ss on 144 um of wire to
# three ingest gates (signoff-core-g13), and the ECO routes its hold buffers
# after it has judged slew, so they come from cells of drive 2 and more.
# In shift the APB registers run on clk through the test clock mux, and the
# APB inputs count from clk's mean arrival, while the flow's constraints
# time them on pclk alone and take them off every path to clk.
# signoff-core-g21 and signoff-core-g22 read apb_wdata[3] to
# u_regs/reg_lane_enable[3]_reg 0.013 ns short of hold at ff in shift. For
# the hold repair those paths keep only their setup exception, and the shift
# mode's minimum budget on clk is added; the flow's view then reads that
# path at -0.01 ns, as sign-off does, and no setup path changes.
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
unset_path_exceptions -from $apb_inputs -to [get_clocks clk]
set_false_path -setup -from $apb_inputs -to [get_clocks clk]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 -add_delay $apb_inputs
set_dont_use {sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1}
repair_timing -hold -hold_margin 0.08 -setup_margin 0.1 -verbose

# Input port paths whose short and long paths share their last gates keep a
# few misses (RSZ-0064). signoff-core-g33 read syn_round[6] to
# u_ingest/syn_ready_reg at +0.0002 ns in func and -0.007 ns in shift at
# ff, where the mean clock arrival that the port budgets count from lies a
# little earlier, and flat timing read -0.045 ns, since the lanes' flops,
# which count in its mean, are clocked before the core's. Such leftovers get
# a buf_1 on their short path up to 0.10 ns, as in the tree stage.
set left [repair_hold_leftovers 0.10 {}]
if {[llength $left]} {
    puts "hold: no setup slack to mend [join $left {, }]"
}
# FLAT MEAN ARRIVAL
# Flat timing counts the port budgets from the mean clock arrival over every
# register, the lanes' too, which this session, with the lanes as blocks,
# leaves out. At ff the lanes' registers are clocked before the core's, so
# the input ports' hold paths are shorter in flat timing than here: it read
# -0.004 ns at u_ingest/half_data[8]_reg, where this session read +0.10 ns
# and sign-off on the core alone +0.058 ns (core-g41). The flat mean at ff
# is estimated from the core's registers and, for each of a lane's scan
# flops, the lane's clock pin plus the middle of the routed lane's insertion
# (its model's earliest and latest clock tree path). The input ports' hold
# paths get the difference from this session's reference pin on top of
# their margin.
proc clock_middle {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    return [expr {[dict get $times clk $corner] * 1e9}]
}

set channel [open $::env(CORE_LANE_MODEL) r]
set text [read $channel]
close $channel
foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} $side]
    if {[regexp -all $pattern $text] != 1 || ![regexp $pattern $text -> lane_tree_$side]} {
        error "eco: $::env(CORE_LANE_MODEL) gives no single ${side}_clock_tree_path"
    }
}
set lane_tree [expr {($lane_tree_min + $lane_tree_max) / 2.0}]
set lane_registers 0
set channel [open $::env(CORE_LANE_CHAINS) r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain \d+ (\d+) } $line -> length]} {
        incr lane_registers $length
    }
}
close $channel
if {!$lane_registers} {
    error "eco: $::env(CORE_LANE_CHAINS) lists no scan flops"
}

set sum 0.0
set count 0
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set sum [expr {$sum + [dict get $corners fast] * 1e9}]
    incr count
}
set lanes [get_cells -filter "ref_name == scd_lane" *]
foreach lane $lanes {
    set sum [expr {$sum + $lane_registers * ([clock_middle [get_full_name $lane]/clk fast] + $lane_tree)}]
    incr count $lane_registers
}
set flat_mean [expr {$sum / $count}]
set reference 0.0
foreach key [array names ::clock_arrival::chosen clk,*] {
    set reference [expr {max($reference, [clock_middle [get_full_name $::clock_arrival::chosen($key)] fast])}]
}
set input_margin [expr {0.10 + max(0.0, $reference - $flat_mean)}]
puts [format "eco: mean clock at ff %.3f ns flat, reference pin %.3f ns, lane insertion %.3f ns over %d flops, input hold margin %.3f ns" \
          $flat_mean $reference $lane_tree $lane_registers $input_margin]

proc input_hold_misses {margin} {
    set misses {}
    foreach path [find_timing_paths -from [get_ports {syn_* cor_ready scan_en scan_in*}] -path_delay min -corner fast -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
        lappend misses [get_property $path slack] [hold_path_pins $path]
    }
    return $misses
}
set left [repair_hold_leftovers $input_margin {} [list input_hold_misses $input_margin]]
if {[llength $left]} {
    puts "hold: no setup slack to mend [join $left {, }]"
}

# LANE OUTPUT BUDGETS
# The lane's budget lets every output change from the mean clock arrival at
# its registers on, plus the hold uncertainty, since each has a minimum
# output delay of 0 ns. The model's own clock-to-output is later, so paths
# from the lanes met hold here while lane 1's msk_valid changed 0.007 ns too
# early for u_commit at ff by the budget (core-g41). Each path from a lane
# output is held to the budget with a margin of 0.03 ns.
set lane_hold_uncertainty 0.05
proc lane_output_hold_misses {margin} {
    set misses {}
    foreach lane [get_cells -filter "ref_name == scd_lane" *] {
        set name [get_full_name $lane]
        set earliest [expr {[clock_middle $name/clk fast] + $::lane_tree + $::lane_hold_uncertainty}]
        foreach pin [get_pins -of_objects $lane -filter "direction == output"] {
            foreach transition {rise fall} {
                set at_pin [get_property $pin arrival_min_$transition]
                set slack [get_property $pin slack_min_$transition]
                if {![string is double -strict $at_pin] || ![string is double -strict $slack] || $slack > 1e10} continue
                if {$slack >= $at_pin - $earliest + $margin} continue
                foreach path [find_timing_paths -${transition}_through $pin -path_delay min -corner fast -group_path_count 1] {
                    lappend misses $slack [hold_path_pins $path]
                }
            }
        }
    }
    return $misses
}
set left [repair_hold_leftovers 0.03 {} [list lane_output_hold_misses 0.03]]
if {[llength $left]} {
    puts "hold: no setup slack to mend [join $left {, }]"
}

foreach corner {slow typical fast} {
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
}

set locked {}
dict for {name master} $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# A larger cell put beside a locked tie cell broke the tie cell's padding
# (DPL-0033 on core-x2), so where the check fails the other cells may move
# too, and their nets are routed again.
if {[catch {detailed_placement -max_displacement {1000 200}; check_placement} message]} {
    puts "eco: legalization with the unchanged cells locked failed: $message"
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    detailed_placement -max_displacement {1000 200}
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again.
set after [net_shapes]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins && $name ni $drc_nets} continue
    set net [$block findNet $name]
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental

# The detailed route runs in a session of its own (eco_route.tcl), which
# reads this database and these counts.
set counts [open $build/${output}_counts.tcl w]
puts $counts "set rerouted $rerouted"
puts $counts "set sized $sized"
close $counts
write_db $build/${output}_grt.odb
