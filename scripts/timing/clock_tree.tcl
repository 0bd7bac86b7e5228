set check "clock tree"
source [file join [file dirname [info script]] flat_session.tcl]
read_limits {clock_insertion_max clock_lane_pin_max clock_lane_tree_max clock_skew_max clock_slew_max}

# SINKS
# Every register clock pin and every SRAM clock pin, in the lanes too. Clock
# gates are no sinks, and all_registers leaves them out.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set macro_pins 0
foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram_*" *] {
    foreach pin [get_pins -quiet -of_objects $macro -filter "name =~ clk*"] {
        dict set sinks [get_full_name $pin] $pin
        incr macro_pins
    }
}
if {![dict size $sinks]} {
    stop sinks "the design has no register clock pin"
}

# Late latency of clk at a pin, from the clock edge that the pin's rising
# transition comes from, so an inverted branch counts from the falling edge.
proc latency {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
        if {$name ne "clk"} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock clk] time $edge]}]]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

# INSERTION AND SKEW
# Latency is the late arrival with the SDC's derates, and skew is the spread
# of those latencies over the sinks.
if {[get_clocks -quiet clk] eq ""} {
    stop sinks "the constraints define no clock clk"
}
# The path iterator reads arrivals as they stand, so the design is timed
# first.
worst_slack -max
set measured {}
set other_clocks 0
set unclocked {}
dict for {name pin} $sinks {
    set time [latency $pin]
    if {$time ne ""} {
        lappend measured [list $name $time]
    } elseif {[llength [get_property $pin clocks]]} {
        incr other_clocks
    } else {
        lappend unclocked $name
    }
}
if {[llength $unclocked]} {
    fail sinks [format "%d clock pins are reached by no clock, such as %s" \
                    [llength $unclocked] [join [lrange $unclocked 0 4] {, }]]
}
if {![llength $measured]} {
    stop sinks "clk reaches none of the [dict size $sinks] sinks"
}
set measured [lsort -real -index 1 $measured]
lassign [lindex $measured 0] earliest_pin earliest
lassign [lindex $measured end] latest_pin latest
pass sinks [format "clk reaches %d sinks and other clocks reach %d (%d SRAM clock pins among them)" \
                [llength $measured] $other_clocks $macro_pins]

puts "\nlatency of clk by partition, ns"
puts [format "%-10s %8s %9s %9s" partition sinks earliest latest]
foreach partition [concat core $lane_names] {
    set times {}
    foreach item $measured {
        lassign $item name time
        set top [lindex [split $name /] 0]
        if {$top eq $partition || ($partition eq "core" && $top ni $lane_names)} {
            lappend times $time
        }
    }
    if {[llength $times]} {
        puts [format "%-10s %8d %9.3f %9.3f" $partition [llength $times] \
                  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
}
puts "\nlatest sinks"
foreach item [lreverse [lrange $measured end-9 end]] {
    puts [format "  %7.3f  %s" [lindex $item 1] [lindex $item 0]]
}
puts "earliest sinks"
foreach item [lrange $measured 0 4] {
    puts [format "  %7.3f  %s" [lindex $item 1] [lindex $item 0]]
}
puts ""

# INSERTION SPLIT
# The core's tree reaches each lane's clock pin, and the lane's own tree
# takes it from there to the lane's sinks. The pin's arrival is read at the
# cell inputs on the lane's clock net.
set pin_worst ""
set tree_worst ""
foreach lane $lane_names {
    set arrival ""
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/clk]] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
        set time [latency $pin]
        if {$time ne "" && ($arrival eq "" || $time > $arrival)} {
            set arrival $time
        }
    }
    if {$arrival eq ""} {
        stop split "clk reaches no cell on the clock net of $lane"
    }
    set latest_inside ""
    foreach item $measured {
        lassign $item name time
        if {[lindex [split $name /] 0] eq $lane} {
            set latest_inside $time
        }
    }
    if {$latest_inside eq ""} {
        stop split "clk reaches no sink inside $lane"
    }
    set inside [expr {$latest_inside - $arrival}]
    puts [format "%-10s clock pin %7.3f ns, inside the lane %7.3f ns" $lane $arrival $inside]
    if {$pin_worst eq "" || $arrival > [lindex $pin_worst 1]} {
        set pin_worst [list $lane $arrival]
    }
    if {$tree_worst eq "" || $inside > [lindex $tree_worst 1]} {
        set tree_worst [list $lane $inside]
    }
}
puts ""
lassign $pin_worst lane time
set text [format "%.3f ns at the clock pin of %s, limit %.3f ns" $time $lane $clock_lane_pin_max]
if {$time > $clock_lane_pin_max} {
    fail "lane pin" "$mode at $label, $text"
} else {
    pass "lane pin" "$mode at $label, $text"
}
lassign $tree_worst lane time
set text [format "%.3f ns inside %s, limit %.3f ns" $time $lane $clock_lane_tree_max]
if {$time > $clock_lane_tree_max} {
    fail "lane tree" "$mode at $label, $text"
} else {
    pass "lane tree" "$mode at $label, $text"
}

set text [format "%.3f ns at %s, limit %.3f ns" $latest $latest_pin $clock_insertion_max]
if {$latest > $clock_insertion_max} {
    fail insertion "$mode at $label, $text"
} else {
    pass insertion "$mode at $label, $text"
}
set skew [expr {$latest - $earliest}]
set text [format "%.3f ns from %.3f ns at %s to %.3f ns at %s, limit %.3f ns" \
              $skew $earliest $earliest_pin $latest $latest_pin $clock_skew_max]
if {$skew > $clock_skew_max} {
    fail skew "$mode at $label, $text"
} else {
    pass skew "$mode at $label, $text"
}

# SLEW
# Every pin of every clock tree, found forward from each clock's source
# through the pins that carry a clock: buffers, gates, muxes and sink pins.
set tree [dict create]
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        set port [get_ports -quiet $name]
        set pin [expr {$port ne "" ? [sta::get_port_pin $port] : [get_pins $name]}]
        dict set tree $name $pin
        lappend queue $pin
    }
}
while {[llength $queue]} {
    set queue [lassign $queue pin]
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set next [[$edges next] to_pin]
            set name [get_full_name $next]
            if {![dict exists $tree $name] && [sta::is_clock $next]} {
                dict set tree $name $next
                lappend queue $next
            }
        }
        $edges finish
    }
}
set slews {}
dict for {name pin} $tree {
    lappend slews [list $name [get_property $pin slew_max]]
}
set slews [lsort -real -decreasing -index 1 $slews]
puts "slowest clock pins, ns"
foreach item [lrange $slews 0 9] {
    puts [format "  %7.3f  %s" [lindex $item 1] [lindex $item 0]]
}
puts ""
lassign [lindex $slews 0] slowest_pin slowest
set text [format "%.3f ns at %s over %d pins of %s, limit %.3f ns" $slowest $slowest_pin \
              [dict size $tree] [join [lmap clock [all_clocks] {get_name $clock}] { and }] $clock_slew_max]
if {$slowest > $clock_slew_max} {
    set count 0
    foreach item $slews {
        if {[lindex $item 1] > $clock_slew_max} {
            incr count
        }
    }
    fail slew "$mode at $label, $count pins over the limit, $text"
} else {
    pass slew "$mode at $label, $text"
}

finish
