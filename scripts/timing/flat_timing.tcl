set check "flat timing"
source [file join [file dirname [info script]] flat_session.tcl]

# SETUP AND HOLD
foreach side {max min} {
    set kind [dict get {max setup min hold} $side]
    report_checks -path_delay $side -group_path_count 10 -format end
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout}

    set wns [worst_slack -$side]
    if {$wns > 1e10} {
        fail $kind "no constrained $kind path in $mode at $label"
        continue
    }
    set tns [total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set endpoint [get_full_name [get_property $worst endpoint]]
    set figures [format "%s at %s, WNS %.3f ns, TNS %.3f ns, %d endpoints failing, worst at %s" \
                     $mode $label $wns $tns $failing $endpoint]
    if {$wns < 0} {
        fail $kind $figures
    } else {
        pass $kind $figures
    }
}

finish
