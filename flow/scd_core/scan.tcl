# Every flop becomes its scan twin (dfrtp to sdfrtp and so on), with SCE on
# scan_en. Instance names stay, so the SDC queries still match.
proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> base]} {
            continue
        }
        set scan_master [$db findMaster sky130_fd_sc_hd__s$base]
        if {$scan_master eq "NULL"} {
            error "no scan twin for $master"
        }
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $name]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $enable
        incr count
    }
    global_connect
    return $count
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^sky130_fd_sc_hd__s(e?df)} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_net {flop} {
    foreach pin {CLK CLK_N} {
        set iterm [$flop findITerm $pin]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$flop getName] has no clock pin"
}

proc output_net {object pin prefix} {
    set iterm [$object findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set name $prefix
        set suffix 0
        while {[$block findNet $name] ne "NULL"} {
            set name ${prefix}_[incr suffix]
        }
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_net]
        $bterm connect $net
    }
    return $net
}

# Whether a net reaches another through buffers that placement added.
proc reaches {from to} {
    set net $to
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        if {$net eq $from} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Drive a scan output port from net. The port buffer that synthesis left on
# the tied-low output is reused, and a tie cell left driving nothing is removed.
# A lane output that the RTL already wires to its port stays as it is.
proc drive_port {name net} {
    set block [ord::get_db_block]
    set port [port_net $name]
    if {[reaches $net $port]} {
        return
    }
    set buffer ""
    foreach iterm [$port getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {$buffer eq "" && [regexp {__buf_} [[$driver getMaster] getName]]} {
            set buffer $driver
            continue
        }
        $iterm disconnect
        remove_idle_tie $driver
    }
    if {$buffer eq ""} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] ${name}_buffer]
        [$buffer findITerm X] connect $port
        $buffer setLocation {*}[center [$block findBTerm $name]]
        $buffer setPlacementStatus PLACED
    }
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input connect $net

    # What drove the port before, a tie cell and any buffers that placement
    # put after it, now drives nothing and goes.
    while {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set driver [[lindex [$old getITerms] 0] getInst]
        set next NULL
        if {[regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]]} {
            set next [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
        } else {
            [lindex [$old getITerms] 0] disconnect
            remove_idle_tie $driver
        }
        odb::dbNet_destroy $old
        set old $next
    }
}

proc remove_idle_tie {inst} {
    if {[regexp {__conb_} [[$inst getMaster] getName]] && [connected_signals $inst] == 0} {
        odb::dbInst_destroy $inst
    }
}

proc connected_signals {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            incr count
        }
    }
    return $count
}

proc nearest {point members} {
    lassign $point x y
    set best ""
    set best_distance inf
    foreach member $members {
        lassign [center $member] mx my
        set distance [expr {abs($mx - $x) + abs($my - $y)}]
        if {$distance < $best_distance} {
            set best $member
            set best_distance $distance
        }
    }
    return $best
}

# CLOCK BRANCHES
# The clock tree stage splits the flops on the clk port's net into region
# trees (regions.tcl). A flop's branch is its clock net, and on the clk net
# its region too.
source flow/scd_core/regions.tcl

proc clock_branch {flop} {
    set net [clock_net $flop]
    if {$net ne [[[ord::get_db_block] findBTerm clk] getNet]} {
        return [$net getName]
    }
    return [$net getName]/[scd_region_of $flop]
}

# Order one chain from its scan input: clock branch by branch, each branch
# nearest-neighbour first, so the chain changes branch as few times as it can.
proc order_chain {start flops} {
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [clock_branch $flop] $flop
    }
    set order {}
    set point $start
    while {[dict size $groups]} {
        set best_group ""
        set best_distance inf
        dict for {branch members} $groups {
            lassign [center [nearest $point $members]] mx my
            set distance [expr {abs($mx - [lindex $point 0]) + abs($my - [lindex $point 1])}]
            if {$distance < $best_distance} {
                set best_group $branch
                set best_distance $distance
            }
        }
        set members [dict get $groups $best_group]
        dict unset groups $best_group
        while {[llength $members]} {
            set next [nearest $point $members]
            set members [lsearch -all -inline -not -exact $members $next]
            lappend order $next
            set point [center $next]
        }
    }
    return $order
}

# The flop whose D pin a synchronizer's first stage drives.
proc sync_second_stage {flop} {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_sync_first_stage {flop} {
    foreach pattern $::sync_first_stage {
        if {[string match $pattern [$flop getName]]} {
            return 1
        }
    }
    return 0
}

# The core's flops go to chains 0 to 3 in four strips of equal count from
# west to east. A lockup latch, clocked by the launching branch and placed on
# its flop, is put wherever a chain moves to another clock branch, between
# two regions' trees too. Chain 4 + 4k + j passes straight through chain j
# of lane k.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    scd_region_setup
    set latch_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
    set flops [lsort -integer -index 0 [lmap flop [scan_flops] {list [lindex [center $flop] 0] $flop}]]
    set flops [lmap entry $flops {lindex $entry 1}]
    set total [llength $flops]
    set lengths {}
    set latches 0
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set first [expr {$chain * $total / $::scan_chains}]
        set last [expr {($chain + 1) * $total / $::scan_chains - 1}]
        set order [order_chain [center [$block findBTerm scan_in\[$chain\]]] [lrange $flops $first $last]]

        # A chain must not end on a synchronizer's first stage, nor on a flop
        # of another clock than clk: scan_out is timed against clk, so in
        # functional mode such an end is a crossing. On core-g26 chain 0
        # ended in the register file. The last flop that may end it moves to
        # the end.
        set end_index -1
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            set flop [lindex $order $index]
            if {![is_sync_first_stage $flop] && [clock_net $flop] eq [[$block findBTerm clk] getNet]} {
                set end_index $index
                break
            }
        }
        if {$end_index < 0} {
            error "scan: chain $chain has no flop on clk that may end it"
        }
        set order [concat [lreplace $order $end_index $end_index] [list [lindex $order $end_index]]]

        set net [port_net scan_in\[$chain\]]
        set branch ""
        foreach flop $order {
            set next_branch [clock_branch $flop]
            if {$branch ne "" && $next_branch ne $branch} {
                set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_[incr latches]]
                [$latch findITerm D] connect $net
                [$latch findITerm GATE_N] connect [clock_net $previous]
                $latch setLocation {*}[center $previous]
                $latch setPlacementStatus PLACED
                set net [output_net $latch Q scan_lockup_net_${chain}_$latches]
            }
            [$flop findITerm SCD] connect $net
            set net [output_net $flop Q scan_net_[$flop getId]]
            set branch $next_branch
            set previous $flop
        }
        drive_port scan_out\[$chain\] $net
        lappend lengths [llength $order]
    }
    if {[tcl::mathfunc::max {*}$lengths] > $::scan_max_length} {
        error "scan: chains of [join $lengths {, }] flops, more than $::scan_max_length in one"
    }

    foreach lane [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lane_instances]] {
        regexp {[0-9]+} [$lane getName] index
        for {set bit 0} {$bit < 4} {incr bit} {
            set chain [expr {4 + 4 * $index + $bit}]
            set input [[$lane findITerm scan_in\[$bit\]] getNet]
            if {![reaches [port_net scan_in\[$chain\]] $input]} {
                error "scan_in\[$chain\] does not reach [$lane getName]/scan_in\[$bit\]"
            }
            drive_port scan_out\[$chain\] [output_net $lane scan_out\[$bit\] lane_scan_out_$chain]
        }
    }
    global_connect
    puts "scan: core chains of [join $lengths {, }] flops, $latches lockup latches"
    return $lengths
}

# A synchronizer's first stage must drive its second stage alone, so where
# a chain leaves a first stage for any other element, the first stage is
# taken out there and put in front of its second stage. It runs after the
# timing-driven placement, which it leaves as it is. On core-g13 a chain ran
# from u_reset_core_apb/stage1_reg into a lockup latch, and sign-off's
# crossings check failed.
proc mend_sync_hops {} {
    set mended 0
    foreach flop [scan_flops] {
        if {![is_sync_first_stage $flop]} continue
        set second [sync_second_stage $flop]
        if {$second eq ""} continue
        set output [[$flop findITerm Q] getNet]
        set second_scan [$second findITerm SCD]
        if {[$second_scan getNet] eq $output} continue
        set onward {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && !([$iterm getInst] eq $second && [[$iterm getMTerm] getName] eq "D")} {
                lappend onward $iterm
            }
        }
        set scan_input [$flop findITerm SCD]
        set before [$scan_input getNet]
        set ahead [$second_scan getNet]
        foreach iterm $onward {
            $iterm disconnect
            $iterm connect $before
        }
        $scan_input disconnect
        $scan_input connect $ahead
        $second_scan disconnect
        $second_scan connect $output
        incr mended
    }
    return $mended
}

proc lane_instances {} {
    set lanes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "scd_lane"} {
            lappend lanes $inst
        }
    }
    return $lanes
}
