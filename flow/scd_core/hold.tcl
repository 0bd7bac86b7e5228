# HOLD LEFTOVERS
# repair_timing gives up on a few hold misses (RSZ-0064), mostly on input
# port paths whose short and long paths share their last gates. Each one
# gets a buffer in front of the pin nearest its end, along the short path,
# whose setup slack at ss can pay for it. A buf_1 adds about 0.07 ns at ff
# and costs up to 0.25 ns at ss, so small steps are taken, a round at a
# time. The script update brings placement and parasitics up to date after
# each round.
# A finder, where given, is a command that returns the misses itself, as
# pairs of a slack and the path's input pins from the end back.
proc hold_path_pins {path} {
    set pins {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input"} {
            lappend pins $pin
        }
    }
    return [lreverse $pins]
}

proc repair_hold_leftovers {margin update {finder {}}} {
    set delay_cell sky130_fd_sc_hd__buf_1
    set setup_cost 0.3
    set left {}
    for {set round 0} {$round < 10} {incr round} {
        set misses {}
        if {[llength $finder]} {
            set misses [{*}$finder]
        } else {
            foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                              -group_path_count 1000 -endpoint_path_count 1] {
                lappend misses [get_property $path slack] [hold_path_pins $path]
            }
        }
        if {![llength $misses]} {
            return {}
        }
        set left {}
        set inserted 0
        set taken {}
        foreach {slack pins} $misses {
            set chosen {}
            foreach pin $pins {
                if {[get_property $pin slack_max] > $setup_cost} {
                    set chosen $pin
                    break
                }
            }
            if {$chosen eq ""} {
                lappend left [get_full_name [lindex $pins 0]]
                continue
            }
            if {[dict exists $taken [get_full_name $chosen]]} continue
            dict set taken [get_full_name $chosen] 1
            insert_buffer -load_pins $chosen -buffer_cell $delay_cell -buffer_name hold_leftover \
                -net_name hold_leftover_net
            incr inserted
        }
        puts "hold: round $round, [expr {[llength $misses] / 2}] misses, $inserted buffers"
        if {!$inserted} break
        uplevel #0 $update
    }
    return $left
}
