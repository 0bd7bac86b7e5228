namespace eval scd {}

# Instance groups for utilization, by master and by the names that the tools
# give the cells they add.
proc scd::instance_group {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getType] eq "CORE_WELLTAP"} { return taps }
  if {[string match *tapvpwrvgnd* [$master getName]]} { return taps }
  if {[string match *__fill_* [$master getName]] || [string match *__decap_* [$master getName]]} { return fill }
  if {[string match *__diode_* [$master getName]]} { return diodes }
  if {[regexp {(^|/)(clkbuf_|clkinv_trunk|clkload|clk_root|clk_free|clk_balance|delaybuf_)} $name]} { return tree }
  if {[regexp {(^|/)(hold|rebuffer|split|wire|max_length|input|output|place|load_slew|fanout|gate_clone|clone)[0-9]+$} $name]} {
    return repair
  }
  return cells
}

# One clock figure from report_clock_latency or report_clock_skew at a corner.
proc scd::clock_figures {corner} {
  sta::with_output_to_variable latency [list report_clock_latency -scenes $corner -digits 3]
  set figures {latency {} skew {}}
  if {[regexp {rise -> rise.*?-+\s+([-0-9.]+)\s+([-0-9.]+) latency\s+([-0-9.]+) skew} $latency -> early late skew]} {
    set figures [list early $early late $late skew $skew]
  }
  return $figures
}

proc scd::slack {corner side} {
  set scene [sta::find_scene $corner]
  set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  return [list [expr {min($wns, 1e3)}] $tns]
}

# Writes the stage's summary to reports/STAGE.rpt and the log. Extra lines,
# such as overflow or router figures, come from the stage itself.
proc scd::stage_report {stage {extra {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [scd::core_area]

  array set area {cells 0.0 taps 0.0 tree 0.0 repair 0.0 diodes 0.0 fill 0.0}
  array set count {cells 0 taps 0 tree 0 repair 0 diodes 0 fill 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set group [scd::instance_group $inst]
    set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count($group)
  }
  set used [expr {$area(cells) + $area(taps) + $area(tree) + $area(repair) + $area(diodes)}]

  set lines {}
  lappend lines [format "stage        %s" $stage]
  lassign [scd::slack slow max] wns tns
  lappend lines [format "setup        wns %.3f ns, tns %.3f ns at %s, %d endpoints failing" \
    $wns $tns [scd::corner_label slow] [sta::endpoint_violation_count max]]
  lassign [scd::slack fast min] wns tns
  lappend lines [format "hold         wns %.3f ns, tns %.3f ns at %s, %d endpoints failing" \
    $wns $tns [scd::corner_label fast] [sta::endpoint_violation_count min]]
  foreach corner {slow fast} {
    set clock [scd::clock_figures $corner]
    if {[dict exists $clock late]} {
      lappend lines [format "clock        insertion %.3f to %.3f ns, skew %.3f ns at %s" \
        [dict get $clock early] [dict get $clock late] [dict get $clock skew] [scd::corner_label $corner]]
    }
  }
  set slews [lmap pin [all_registers -clock_pins] { get_property $pin slew_max }]
  if {[llength $slews]} {
    lappend lines [format "clock        slew at register clock pins %.3f ns at most, all corners" \
      [tcl::mathfunc::max {*}$slews]]
  }
  foreach group {cells taps tree repair diodes fill} {
    lappend lines [format "%-12s %6d instances, %9.0f um2, %5.1f%% of the core" \
      $group $count($group) $area($group) [expr {100.0 * $area($group) / $core}]]
  }
  lappend lines [format "utilization  %.1f%% of %.0f um2 (cells, taps, tree, repair, diodes)" \
    [expr {100.0 * $used / $core}] $core]
  lappend lines {*}$extra

  file mkdir $::env(SCD_BUILD)/reports
  set report [open $::env(SCD_BUILD)/reports/$stage.rpt w]
  foreach line $lines {
    puts $report $line
    puts $line
  }
  close $report
}
