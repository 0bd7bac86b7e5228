#!/usr/bin/env tclsh
# Usage: arrivals_table.tcl OUTPUT RUN ARRIVALS...

lassign $argv output run
set files [lrange $argv 2 end]
set labels {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
if {$run eq "" || ![llength $files]} {
    puts stderr "arrivals_table: give the output, the run's name and the arrival files of the model check"
    exit 1
}

# EARLIEST ARRIVALS
# The least over rising and falling data, for each output and launching edge.
set earliest {}
foreach path $files {
    set channel [open $path]
    foreach line [split [string trim [read $channel]] "\n"] {
        set fields [split $line "\t"]
        if {[llength $fields] != 7} {
            puts stderr "arrivals_table: unread line in $path: '$line'"
            exit 1
        }
        lassign $fields label port kind clock edge transition value
        if {$label ni $labels || ![string is double -strict $value]} {
            puts stderr "arrivals_table: unread line in $path: '$line'"
            exit 1
        }
        if {$kind ne "earliest"} continue
        set key [list $port $clock $edge]
        if {![dict exists $earliest $key $label] || $value < [dict get $earliest $key $label]} {
            dict set earliest $key $label $value
        }
    }
    close $channel
}
if {![dict size $earliest]} {
    puts stderr "arrivals_table: no earliest arrival in [join $files {, }]"
    exit 1
}

# TABLE
set rows {}
foreach key [lsort -dictionary -index 0 [dict keys $earliest]] {
    lassign $key port clock edge
    set row [list $port [expr {$edge eq "rise" ? $clock : "$clock (falling)"}]]
    foreach label $labels {
        if {![dict exists $earliest $key $label]} {
            puts stderr "arrivals_table: $port from $clock has no arrival at $label"
            exit 1
        }
        lappend row [format %.3f [dict get $earliest $key $label]]
    }
    lappend rows $row
}
set heading [concat {port clock} $labels]
set widths {}
for {set index 0} {$index < [llength $heading]} {incr index} {
    set width [string length [lindex $heading $index]]
    foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $index]])}]
    }
    lappend widths $width
}
proc line {widths fields} {
    set cells {}
    foreach width $widths field $fields {
        lappend cells [format "%-${width}s" $field]
    }
    return [string trimright [join $cells "  "]]
}
set rule [line $widths [lmap width $widths {string repeat = $width}]]

set channel [open $output w]
puts $channel ".. Written by make output-arrivals (scripts/timing/arrivals_table.tcl) from the model check's flat timing. Do not edit."
puts $channel ""
puts $channel "Output arrivals of scd_core"
puts $channel "==========================="
puts $channel ""
puts $channel "The table gives the earliest arrival of every output of \`\`scd_core\`\` after the"
puts $channel "launching edge of its clock at the core's clock pin, in ns, for hold at the"
puts $channel "level above, where the core's timing models give the latest arrival only. It"
puts $channel "comes from run $run, timed flat with the lanes' netlists, the kit's extraction"
puts $channel "of each corner, propagated clocks and the 10 fF output load of the core's"
puts $channel "constraints, and it is the least over rising and falling data. Like the"
puts $channel "models' arcs it carries no derate, so the level above applies its own early"
puts $channel "derate to it."
puts $channel ""
puts $channel $rule
puts $channel [line $widths $heading]
puts $channel $rule
foreach row $rows {
    puts $channel [line $widths $row]
}
puts $channel $rule
close $channel
