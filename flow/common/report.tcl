source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] scan.tcl]

scd::open_stage slow
estimate_parasitics -placement

set report [open $::env(SCD_OUTPUT) w]
proc out {text} {
  puts $::report $text
  puts $text
}

# OUTLINE AND UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core_box [$block getCoreArea]
set cells [scd::cell_area]
set core [scd::core_area]
out [format "design       %s" $::env(SCD_DESIGN)]
out [format "die          %.2f x %.2f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
out [format "core         %.2f x %.2f um" [expr {double([$core_box dx]) / $dbu}] [expr {double([$core_box dy]) / $dbu}]]
out [format "instances    %d" [llength [$block getInsts]]]
out [format "cell area    %.0f um2" $cells]
out [format "core area    %.0f um2" $core]
out [format "utilization  %.1f%%" [expr {100.0 * $cells / $core}]]

# TIMING
set label [scd::corner_label slow]
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
out [format "wns          %.3f ns at %s" $wns $label]
out [format "tns          %.3f ns at %s" $tns $label]
out [format "violations   %d endpoints" [sta::endpoint_violation_count max]]

# SCAN
set lengths [scd::scan_trace 4 scan_in scan_out]
out "chains       [join $lengths { }]"
close $report

# Paths, after the summary so that the summary stays short.
report_checks -path_delay max -group_path_count 10 -format end -corner slow
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 3 -corner slow
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

foreach length $lengths {
  if {$length < 0} {
    error "report: a scan chain is broken"
  }
}
