source [file join [file dirname [info script]] ../checks/verdict.tcl]
source [file join [file dirname [info script]] quiet.tcl]

# INPUTS
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
if {$corner ni {slow fast}} {
    stop input "FLAT_CORNER is '$corner', not slow or fast"
}
set label [setting SCD_LABEL_$corner]
foreach name {FLAT_CORE_SPEF LANE_MODEL} {
    if {[info exists env($name)]} {
        set env($name) [string map [list % $label] $env($name)]
    }
}
puts "lane budget in mode $mode at $label"

set libraries [input_files SCD_[string toupper $corner]_LIBS]
if {[info exists env(FLAT_MACRO_LIBS)] && $env(FLAT_MACRO_LIBS) ne ""} {
    foreach library [input_files FLAT_MACRO_LIBS] {
        if {$library ni $libraries} {
            lappend libraries $library
        }
    }
}
set lane_model [input_files LANE_MODEL]
set core_netlist [input_files FLAT_CORE_NETLIST]
set core_spef [input_files FLAT_CORE_SPEF]
set core_sdc constraints/scd_core/$mode.sdc
if {[info exists env(FLAT_SDC)] && $env(FLAT_SDC) ne ""} {
    set core_sdc $env(FLAT_SDC)
}
set lane_sdc constraints/scd_lane/$mode.sdc
if {[info exists env(LANE_SDC)] && $env(LANE_SDC) ne ""} {
    set lane_sdc $env(LANE_SDC)
}
foreach path [list $core_sdc $lane_sdc] {
    if {![file readable $path]} {
        stop input "constraints $path are not readable"
    }
}

# LANE BUDGETS
# The lane's mode file is run with stand-ins for the SDC commands, so the
# budgets are the values the lane was signed off with. The stand-in for
# at_mean_arrival gives the clock alone, as the real one does before the
# tree is built. A command without a stand-in stops the session.
set reader [interp create]
$reader eval {
    set delays {}
    set period ""
    set setup_uncertainty ""
    set hold_uncertainty ""

    proc get_ports {patterns} { return [list ports $patterns] }
    proc get_clocks {name} { return [list clocks $name] }
    proc all_inputs {args} { return {ports {}} }
    proc all_outputs {args} { return {ports {}} }
    proc set_case_analysis {args} {}
    proc set_timing_derate {args} {}
    proc set_driving_cell {args} {}
    proc set_load {args} {}
    proc at_mean_arrival {clock} { return [list -clock $clock] }

    proc create_clock {args} {
        set ::period [dict get [lrange $args 0 end-1] -period]
    }

    proc set_clock_uncertainty {side value clocks} {
        set ::[string range $side 1 end]_uncertainty $value
    }

    # {kind side value clock patterns}, in the order given. A later delay
    # on a port replaces an earlier one, as for one clock edge in the timer.
    proc record_delay {kind arguments} {
        set clock ""
        set side ""
        set words [lrange $arguments 0 end-2]
        lassign [lrange $arguments end-1 end] value objects
        while {[llength $words]} {
            set words [lassign $words word]
            switch -- $word {
                -clock { set words [lassign $words clock] }
                -reference_pin { set words [lrange $words 1 end] }
                -max - -min { set side [string range $word 1 end] }
                -add_delay {}
                default { error "$kind: option $word is not read" }
            }
        }
        if {[lindex $objects 0] ne "ports" || ![string is double -strict $value]} {
            error "$kind: '$arguments' is not read"
        }
        foreach one [expr {$side eq "" ? {max min} : [list $side]}] {
            lappend ::delays [list $kind $one $value $clock [lindex $objects 1]]
        }
    }
    proc set_input_delay {args} { record_delay input $args }
    proc set_output_delay {args} { record_delay output $args }

    rename source tcl_source
    proc source {path} {
        if {$path eq "/opt/signoff/sdc.tcl"} {
            return
        }
        uplevel 1 [list tcl_source $path]
    }
}
if {[catch {$reader eval [list source $lane_sdc]} result]} {
    stop budget "$lane_sdc is not read: $result"
}
set lane_delays [$reader eval {set delays}]
foreach name {period setup_uncertainty hold_uncertainty} {
    set lane_$name [$reader eval [list set $name]]
    if {![string is double -strict [set lane_$name]]} {
        stop budget "$lane_sdc gives no $name for the lane's clock"
    }
}
interp delete $reader
if {![llength $lane_delays]} {
    stop budget "$lane_sdc sets no port delay"
}
pass budget [format "%s, %d port delays, lane clock %.3f ns with %.3f ns setup and %.3f ns hold uncertainty" \
                 $lane_sdc [llength $lane_delays] $lane_period $lane_setup_uncertainty $lane_hold_uncertainty]

# Budget of one lane port: {kind value} on the side asked, or empty.
proc port_budget {port side} {
    set found {}
    foreach delay $::lane_delays {
        lassign $delay kind one value clock patterns
        if {$one ne $side} continue
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
                if {$clock ne "clk"} {
                    stop budget "$port is budgeted against clock '$clock', not clk"
                }
                set found [list $kind $value]
            }
        }
    }
    return $found
}

# LANE CLOCK
# The budgets count from the mean clock arrival at the lane's registers. The
# model carries the earliest and latest insertion inside the lane, and the
# reference takes their mean.
set channel [open $lane_model r]
set text [read $channel]
close $channel
foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} $side]
    if {[regexp -all $pattern $text] != 1 || ![regexp $pattern $text -> lane_tree_$side]} {
        stop model "$lane_model does not give exactly one ${side}_clock_tree_path rise value"
    }
}
set lane_tree [expr {($lane_tree_min + $lane_tree_max) / 2.0}]
pass model [format "%s, clock insertion inside the lane %.3f to %.3f ns, mean %.3f ns" \
                $lane_model $lane_tree_min $lane_tree_max $lane_tree]

# LIBRARIES AND NETLIST
foreach library [concat $libraries $lane_model] {
    quiet liberty [list read_liberty $library]
}
quiet netlist [list read_verilog $core_netlist]
quiet link {link_design scd_core}
set lanes [get_cells -quiet -filter "ref_name == scd_lane" *]
set lane_names [lsort [lmap lane $lanes {get_full_name $lane}]]
if {[llength $lanes] != 4} {
    stop link "the core holds [llength $lanes] instances of scd_lane, expected 4"
}
foreach lane $lanes {
    if {[get_property $lane is_hierarchical]} {
        stop link "[get_full_name $lane] is linked from a netlist, not from the lane's model"
    }
}
pass link "scd_core with [join $lane_names {, }] as instances of the model"

# PARASITICS
# Every driver with a load must have its wire annotated. A driver without a
# load has no wire to extract, and a tie cell starts no timed path, so both
# are counted but not failed.
proc has_load {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                $edges finish
                return 1
            }
        }
        $edges finish
    }
    return 0
}

# missing, unloaded, tie or loaded
proc driver_kind {name} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        return [expr {[has_load [sta::get_port_pin $port]] ? "loaded" : "unloaded"}]
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return missing
    }
    if {![has_load $pin]} {
        return unloaded
    }
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
    return [expr {[llength $inputs] ? "loaded" : "tie"}]
}

quiet parasitics [list read_spef $core_spef]
set text [quiet annotation {report_parasitic_annotation -report_unannotated}]
set listed {}
set counted 0
foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
        incr counted $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        lappend listed $name
    } elseif {![regexp {^  \S+$} $line]} {
        stop annotation "unread line in the annotation report: '$line'"
    }
}
if {$counted != [llength $listed]} {
    stop annotation "the annotation report counts $counted drivers and lists [llength $listed]"
}
set missing {}
array set kinds {unloaded 0 tie 0}
foreach name $listed {
    set kind [driver_kind $name]
    switch $kind {
        missing { stop annotation "the annotation report names $name, which is not in the design" }
        loaded { lappend missing $name }
        default { incr kinds($kind) }
    }
}
if {[llength $missing]} {
    stop annotation [format "%d loaded drivers have no parasitics or only part of them, such as %s" \
                         [llength $missing] [join [lrange $missing 0 4] {, }]]
}
pass annotation "every loaded net of the core annotated ($kinds(unloaded) drivers without a load and $kinds(tie) tie outputs left out)"

# CONSTRAINTS
set ::clock_tree_built 1
quiet constraints [list read_sdc $core_sdc]
if {[get_clocks -quiet clk] eq ""} {
    stop constraints "$core_sdc defines no clock clk"
}
set_propagated_clock [all_clocks]
pass constraints "$core_sdc, clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }] propagated"

# PORTS
proc port_group {port} {
    switch -glob -- $port {
        rnd_* { return rnd_ }
        msk_* { return msk_ }
        cfg_* { return cfg_ }
        sts_* { return sts_ }
        rst_n { return reset }
        scan_* { return test }
        VDD - VSS { return supply }
    }
    return ""
}

# Worst timed path of one transition at a lane pin: {arrival at the pin,
# arrival at the end, required time, start clock, end clock, start, end}.
proc worst_path {side transition pin direction} {
    set name [get_full_name $pin]
    if {$direction eq "input"} {
        set found [find_timing_paths -path_delay $side -${transition}_to $pin]
    } else {
        set found [find_timing_paths -path_delay $side -${transition}_through $pin]
    }
    if {![llength $found]} {
        return {}
    }
    set path [lindex $found 0]
    set points [get_property $path points]
    set at_pin ""
    foreach point $points {
        if {[get_full_name [get_property $point pin]] eq $name} {
            set at_pin [get_property $point arrival]
        }
    }
    if {$at_pin eq ""} {
        stop path "the worst path through $name does not list the pin"
    }
    set at_end [get_property [lindex $points end] arrival]
    set slack [get_property $path slack]
    set required [expr {$side eq "max" ? $at_end + $slack : $at_end - $slack}]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    return [list $at_pin $at_end $required \
                [expr {$start_clock eq "NULL" ? "" : [get_name $start_clock]}] \
                [expr {$end_clock eq "NULL" ? "" : [get_name $end_clock]}] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# REFERENCES
# Each lane's reference is the mean of the early and late clock at its clock
# pin plus the mean insertion inside the lane.
worst_slack -max
worst_slack -min
set references [dict create]
set lane_pins {}
foreach lane $lane_names {
    set clock_pin [get_pins $lane/clk]
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e10} {
        stop clock "no clock reaches $lane/clk"
    }
    set reference [expr {($early + $late) / 2.0 + $lane_tree}]
    dict set references $lane $reference
    puts [format "%s: clock pin %.3f to %.3f ns, budget reference %.3f ns" $lane $early $late $reference]

    foreach pin [get_pins -of_objects [get_cells $lane]] {
        set port [get_property $pin lib_pin_name]
        if {$port eq "clk" || [get_nets -quiet -of_objects $pin] eq ""} continue
        set group [port_group $port]
        if {$group eq "supply"} continue
        if {$group eq ""} {
            fail ports "[get_full_name $pin] belongs to no port group of the lane's budget"
            continue
        }
        lappend lane_pins [list $lane $pin $port $group]
    }
}

# MARGINS
# Setup and hold at both corners
foreach side {max min} {
    set kind [dict get {max setup min hold} $side]
    set failures_before $::failures
    set margins [dict create]
    set timed [dict create]
    set over [dict create]
    set notes [dict create]
    set rows {}
    foreach entry $lane_pins {
        lassign $entry lane pin port group
        set reference [dict get $references $lane]
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        set key "$group ${direction}s"
        set budget [port_budget $port $side]
        if {![llength $budget] || [lindex $budget 0] ne $direction} {
            fail $key "$name has no $direction delay ($side) in $lane_sdc"
            continue
        }
        set limit [lindex $budget 1]

        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            dict lappend notes $key "$port held constant"
            continue
        }
        if {$direction eq "output" && ![llength [get_timing_edges -to $pin]]} {
            dict lappend notes $key "$port has no arc in the model"
            continue
        }

        set worst ""
        foreach transition {rise fall} {
            set path [worst_path $side $transition $pin $direction]
            if {![llength $path]} continue
            lassign $path at_pin at_end required start_clock end_clock start end
            if {$start_clock ne "clk" || $end_clock ne "clk"} {
                fail $key "$name: worst $kind path from $start to $end is timed from clock '$start_clock' to '$end_clock', not clk to clk"
                continue
            }
            # The core's share, counted as the lane's budget counts it.
            if {$direction eq "input" && $side eq "max"} {
                set margin [expr {$reference + $limit - $at_pin}]
                set text [format "arrives at %.3f ns, %.3f ns after the lane's reference %.3f ns, budget %.3f ns, from %s" \
                              $at_pin [expr {$at_pin - $reference}] $reference $limit $start]
            } elseif {$direction eq "input"} {
                set margin [expr {$at_pin - $reference - $limit}]
                set text [format "arrives at %.3f ns, %.3f ns after the lane's reference %.3f ns, budget at least %.3f ns, from %s" \
                              $at_pin [expr {$at_pin - $reference}] $reference $limit $start]
            } elseif {$side eq "max"} {
                set latest [expr {$reference + $lane_period - $lane_setup_uncertainty - $limit}]
                set margin [expr {$required - ($at_end - $at_pin) - $latest}]
                set text [format "%.3f ns from the pin to %s, the lane may drive it until %.3f ns, required %.3f ns" \
                              [expr {$at_end - $at_pin}] $end $latest $required]
            } else {
                set earliest [expr {$reference + $lane_hold_uncertainty - $limit}]
                set margin [expr {$earliest + ($at_end - $at_pin) - $required}]
                set text [format "%.3f ns from the pin to %s, the lane holds it until %.3f ns, required %.3f ns" \
                              [expr {$at_end - $at_pin}] $end $earliest $required]
            }
            if {$worst eq "" || $margin < [lindex $worst 0]} {
                set worst [list $margin "$transition, $text"]
            }
        }
        if {$worst eq ""} {
            fail $key "$name: no timed $kind path reaches it in $mode"
            continue
        }
        lassign $worst margin text
        lappend rows [list $margin $name $text]
        if {![dict exists $margins $key] || $margin < [lindex [dict get $margins $key] 0]} {
            dict set margins $key [list $margin $name]
        }
        dict incr timed $key
        dict incr over $key 0
        if {$margin < 0} {
            dict incr over $key
        }
        if {$margin < 0 && $side eq "max"} {
            fail $key [format "%s at %s, %s uses %.3f ns more than its share: %s" $mode $label $name [expr {-$margin}] $text]
        } elseif {$margin < 0} {
            fail $key [format "%s at %s, %s changes %.3f ns earlier than its budget allows: %s" $mode $label $name [expr {-$margin}] $text]
        }
    }

    # REPORT
    puts "\nworst pins, $kind margin in ns at $label"
    foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
        lassign $row margin name text
        puts [format "  %7.3f  %s  %s" $margin $name $text]
    }
    puts "\nworst $kind margin by port group at $label, ns"
    puts [format "%-16s %6s %6s %9s  %s" group pins over margin pin]
    foreach key [lsort [dict keys $margins]] {
        lassign [dict get $margins $key] margin name
        puts [format "%-16s %6d %6d %9.3f  %s" $key [dict get $timed $key] [dict get $over $key] $margin $name]
    }
    puts ""
    foreach key [lsort [dict keys $margins]] {
        lassign [dict get $margins $key] margin name
        set text [format "%s at %s, %s margin %.3f ns at %s over %d pins" $mode $label $kind $margin $name [dict get $timed $key]]
        if {[dict exists $notes $key]} {
            set counts {}
            foreach note [lsort -unique [dict get $notes $key]] {
                lappend counts "[llength [lsearch -all -exact [dict get $notes $key] $note]]x $note"
            }
            append text ", not timed: [join $counts {, }]"
        }
        if {$margin >= 0} {
            pass $key $text
        }
    }
    foreach key [lsort [dict keys $notes]] {
        if {![dict exists $margins $key]} {
            puts "note $key: no pin timed, [llength [dict get $notes $key]] held constant or without an arc"
        }
    }

    # VERDICT
    # A pin without a budget or a timed path fails above without a margin,
    # so the verdict counts those failures too.
    if {![dict size $margins]} {
        fail $kind "no lane pin is timed in $mode at $label"
        continue
    }
    set worst [lindex [lsort -real -index 0 $rows] 0]
    set count 0
    foreach row $rows {
        if {[lindex $row 0] < 0} {
            incr count
        }
    }
    set others [expr {$::failures - $failures_before - $count}]
    set text [format "%s at %s, worst margin %.3f ns at %s, %d of %d pins over" \
                  $mode $label [lindex $worst 0] [lindex $worst 1] $count [llength $rows]]
    if {$others} {
        append text ", $others other [expr {$others == 1 ? "failure" : "failures"}] above"
    }
    if {$count || $others} {
        fail $kind $text
    } else {
        pass $kind $text
    }
}

finish
