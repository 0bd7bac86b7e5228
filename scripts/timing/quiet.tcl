# A tool command with its output captured and printed. Any error or warning
# stops the session, since a file read in part would time a different design.
proc quiet {rule command} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
        stop $rule "[lindex $command 0] failed: $result"
    }
    if {[regexp -line {^(Warning|Error).*$} $text line]} {
        stop $rule "[lindex $command 0]: $line"
    }
    return $text
}

# The same, letting through warnings that match one pattern.
proc quiet_except {rule command pattern} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
        stop $rule "[lindex $command 0] failed: $result"
    }
    foreach line [regexp -all -line -inline {^(?:Warning|Error).*$} $text] {
        if {![regexp -- $pattern $line]} {
            stop $rule "[lindex $command 0]: $line"
        }
    }
    return $text
}
