set failures 0

proc pass {rule text} {
    puts "PASS $rule: $text"
}

proc fail {rule text} {
    puts "FAIL $rule: $text"
    incr ::failures
}

proc finish {} {
    puts [expr {$::failures ? "result: $::failures [expr {$::failures == 1 ? "failure" : "failures"}]" : "result: clean"}]
    exit [expr {$::failures ? 1 : 0}]
}

# A step that cannot be completed ends the session, because every later
# figure would rest on it.
proc stop {rule text} {
    fail $rule $text
    finish
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop input "$name is not set"
    }
    return $::env($name)
}

proc input_files {name} {
    set paths [setting $name]
    foreach path $paths {
        if {![file readable $path]} {
            stop input "$name names $path, which is not readable"
        }
    }
    return $paths
}

# The check's limits, from CHECK_LIMITS or the project's own file.
proc read_limits {names} {
    set path scripts/checks/limits.tcl
    if {[info exists ::env(CHECK_LIMITS)] && $::env(CHECK_LIMITS) ne ""} {
        set path $::env(CHECK_LIMITS)
    }
    if {![file readable $path]} {
        stop input "limits file $path is not readable"
    }
    uplevel #0 [list source $path]
    foreach name $names {
        if {![info exists ::$name] || ![string is double -strict [set ::$name]]} {
            stop input "$path gives no number for $name"
        }
    }
    return $path
}
