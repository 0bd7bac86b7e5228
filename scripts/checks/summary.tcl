#!/usr/bin/env tclsh
# Usage: summary.tcl SUMMARY LOG...

set logs [lassign $argv summary]
set lines {}
set failed 0
foreach log $logs {
    set session [file rootname [file tail $log]]
    if {![file readable $log]} {
        lappend lines "$session FAIL result: no log at $log"
        incr failed
        continue
    }
    set channel [open $log r]
    set text [read $channel]
    close $channel
    foreach line [split $text "\n"] {
        if {[regexp {^(PASS|FAIL) } $line]} {
            lappend lines "$session $line"
        }
    }
    # A session that ended early has no result line, and counts as failed.
    if {![regexp -line {^result: (clean|\d+ failures?)$} $text -> result]} {
        lappend lines "$session FAIL result: the session ended without a result (see $log)"
        incr failed
    } elseif {$result ne "clean"} {
        incr failed
    }
}

set channel [open $summary w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts [expr {$failed ? "$failed of [llength $logs] sessions failed, see $summary" : "[llength $logs] sessions clean"}]
exit [expr {$failed ? 1 : 0}]
