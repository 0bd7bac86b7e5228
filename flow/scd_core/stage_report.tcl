# SLACK
proc stage_slack {corner side} {
    set scene [sta::find_scene $corner]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    return [list [expr {min($wns, 1e3)}] $tns]
}

# CLOCK ARRIVALS
# Arrival of the rising edge of clock at a clock pin, in ns at one corner, or
# nothing where that clock does not reach the pin. It is the late arrival,
# with the late derate of the clock path, as setup sees it at a capture.
proc clock_arrival {pin clock corner} {
    set vertex [lindex [$pin vertices] 0]
    set late {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> path_corner path_clock]} continue
        if {$path_corner ne $corner || $path_clock ne $clock} continue
        set time [sta::time_sta_ui [$path arrival]]
        set late [expr {$late eq "" ? $time : max($late, $time)}]
    }
    $paths finish
    return $late
}

# Earliest and latest arrival over a list of pins, and the middle of the two.
proc clock_span {pins clock corner} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin $pins {
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival eq ""} {
            error "clock $clock does not reach [get_full_name $pin] at the $corner corner"
        }
        lappend arrivals $arrival
    }
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    return [list $early $late [expr {($early + $late) / 2}]]
}

# CLOCK SINKS
# Clock pins of clk by kind: the core's own flops and latches, the flops
# behind the test clock mux (clk reaches them only in test mode), the SRAM
# clock pins and the lanes' clock pins.
proc clock_sinks {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set sinks [dict create core {} test {} sram {} lane {}]
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {$master eq "scd_lane"} {
            dict lappend sinks lane $pin
        } elseif {[string match sky130_sram_* $master]} {
            dict lappend sinks sram $pin
        } elseif {[clock_arrival $pin pclk slow] ne ""} {
            dict lappend sinks test $pin
        } else {
            dict lappend sinks core $pin
        }
    }
    return $sinks
}

# LANE CLOCK LATENCY
# Clock insertion inside the lane from its clock pin, {early late} in ns at
# each corner. The lane's timing model gives it as the clock tree path arcs of
# its clock pin. While the model is written with a fixed budget in place of
# the lane's own tree, its arcs describe no tree, and that budget, which the
# model's other arcs carry, is given in CORE_LANE_LATENCY instead.
# The model's arcs carry no derate, while the core's own clock arrivals carry
# the SDC's late derate of 5%. Balanced on the bare arcs, the core's flops
# came 0.14 ns early against the lanes' in flat timing (core-g6), so the
# arcs are taken with the same derate.
set lane_late_derate 1.05
proc lane_latency {corner} {
    if {[info exists ::env(CORE_LANE_LATENCY)] && [string trim $::env(CORE_LANE_LATENCY)] ne ""} {
        set budget [dict get $::env(CORE_LANE_LATENCY) $corner]
        return [list $budget $budget]
    }
    set label [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
    set view $::env(LANE_VIEWS)/scd_lane_$label.lib
    set file [open $view]
    set text [read $file]
    close $file
    set values {min {} max {}}
    foreach {-> side value} [regexp -all -inline \
            {timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} $text] {
        dict lappend values $side $value
    }
    if {![llength [dict get $values min]] || ![llength [dict get $values max]]} {
        error "$view has no clock tree path arcs on the lane's clock pin"
    }
    set early [tcl::mathfunc::min {*}[dict get $values min]]
    set late [tcl::mathfunc::max {*}[dict get $values max]]
    if {$early <= 0.0} {
        error "$view was written without the lane's clock tree (clock tree path $early to $late ns); give its budget in CORE_LANE_LATENCY"
    }
    return [list [expr {$early * $::lane_late_derate}] [expr {$late * $::lane_late_derate}]]
}

# CLOCK NETWORK
# Every input pin between the clock ports and the clock sinks: tree buffers,
# padding stages and the test clock mux.
proc clock_tree_pins {} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        dict set sinks [get_full_name $pin] 1
    }
    set pins {}
    set nets [list [get_nets clk] [get_nets pclk]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[dict exists $sinks [get_full_name $pin]]} continue
            lappend pins $pin
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {[llength $next]} {
                    lappend nets $next
                }
            }
        }
    }
    return $pins
}

proc worst_slew {pins} {
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    return [list $worst $worst_pin]
}

# STAGE REPORT
# Writes the stage's summary to reports/STAGE.rpt and the log. Extra lines,
# such as overflow or router figures, come from the stage itself.
proc stage_report {stage {extra {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lines [list [format "stage        %s" $stage]]

    lassign [stage_slack slow max] wns tns
    lappend lines [format "setup        wns %.3f ns, tns %.3f ns at %s" $wns $tns $::env(SCD_LABEL_slow)]
    lassign [stage_slack fast min] wns tns
    lappend lines [format "hold         wns %.3f ns, tns %.3f ns at %s" $wns $tns $::env(SCD_LABEL_fast)]

    # Insertion of clk by kind of sink, and over every flop and macro clock
    # pin of both levels, the lanes' flops taken as pin arrival plus the
    # lane's own latency.
    set sinks [clock_sinks]
    foreach corner {slow fast} {
        set label $::env(SCD_LABEL_$corner)
        lassign [lane_latency $corner] lane_early lane_late
        set all_early {}
        set all_late {}
        foreach {kind name} {core "core flops" test "pclk flops on clk" sram "SRAM clock pins" lane "lane clock pins"} {
            lassign [clock_span [dict get $sinks $kind] clk $corner] early late
            lappend lines [format "clock        %-22s %.3f to %.3f ns at %s" $name $early $late $label]
            if {$kind eq "lane"} {
                lappend lines [format "clock        %-22s %.3f to %.3f ns at %s" "lane latency" $lane_early $lane_late $label]
                set early [expr {$early + $lane_early}]
                set late [expr {$late + $lane_late}]
                lappend lines [format "clock        %-22s %.3f to %.3f ns at %s" "lane flops" $early $late $label]
            }
            lappend all_early $early
            lappend all_late $late
        }
        set early [tcl::mathfunc::min {*}$all_early]
        set late [tcl::mathfunc::max {*}$all_late]
        lappend lines [format "clock        %-22s %.3f to %.3f ns, skew %.3f ns at %s" "all sinks" \
                           $early $late [expr {$late - $early}] $label]
    }
    foreach pin [dict get $sinks lane] {
        set arrivals {}
        foreach corner {slow fast} {
            lappend arrivals [clock_arrival $pin clk $corner] $::env(SCD_LABEL_$corner)
        }
        lappend lines [format "clock        %-22s %.3f ns at %s, %.3f ns at %s" [get_full_name $pin] {*}$arrivals]
    }

    # Slew is the worst over both corners, which is the slow corner's. The
    # lanes' clock pins load the tree with the capacitance that their timing
    # model gives, so they are shown apart.
    lassign [worst_slew [concat [dict get $sinks core] [dict get $sinks test] [dict get $sinks sram]]] slew pin
    lappend lines [format "clock slew   %.3f ns at most at flop and SRAM clock pins (%s)" $slew $pin]
    lassign [worst_slew [dict get $sinks lane]] slew pin
    lappend lines [format "clock slew   %.3f ns at most at lane clock pins (%s)" $slew $pin]
    lassign [worst_slew [clock_tree_pins]] slew pin
    lappend lines [format "clock slew   %.3f ns at most inside the tree (%s)" $slew $pin]

    # Standard cells against the core area left free by the blocks and their
    # keep-out halos.
    set core [$block getCoreArea]
    set free [expr {double([$core dx]) * [$core dy]}]
    set cells 0.0
    set fill 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set halo [expr {2 * $::macro_halo * $dbu}]
            set free [expr {$free - ([$master getWidth] + $halo) * ([$master getHeight] + $halo)}]
        } elseif {[regexp {__(fill|decap)_} [$master getName]]} {
            set fill [expr {$fill + $area}]
        } else {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    lappend lines [format "utilization  %d cells, %.0f um2, %.1f%% of %.0f um2 free of blocks, fill %.0f um2" \
                       $count [expr {$cells / $dbu / $dbu}] [expr {100.0 * $cells / $free}] \
                       [expr {$free / $dbu / $dbu}] [expr {$fill / $dbu / $dbu}]]
    lappend lines {*}$extra

    file mkdir $::env(CORE_BUILD)/reports
    set report [open $::env(CORE_BUILD)/reports/$stage.rpt w]
    foreach line $lines {
        puts $report $line
        puts $line
    }
    close $report
}
