source [file join [file dirname [info script]] verdict.tcl]
source [file join [file dirname [info script]] ../../flow/common/session.tcl]
source [file join [file dirname [info script]] ../../flow/scd_lane/stage_report.tcl]
read_limits {partition_utilization_min partition_utilization_max lane_channel_max}

# INPUTS
set database [input_files CHECK_DB]
set level [setting CHECK_LEVEL]
if {$level ni {scd_lane scd_core}} {
    stop input "CHECK_LEVEL is '$level', not scd_lane or scd_core"
}
if {[file extension $database] eq ".def"} {
    set platform [setting FLOW_HOME]/platforms/sky130hd/lef
    read_lef $platform/sky130_fd_sc_hd.tlef
    read_lef $platform/sky130_fd_sc_hd_merged.lef
    if {[info exists env(CHECK_LEFS)]} {
        foreach lef [input_files CHECK_LEFS] {
            read_lef $lef
        }
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop input "$database holds no design"
}
if {[$block getName] ne $level} {
    stop input "$database holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]

# PARTITION UTILIZATION
# The lane's stage reports group the cells the same way: logic, taps, clock
# tree, repair buffers and antenna diodes count, fill and decap do not, and
# the core area is the denominator.
if {$level eq "scd_lane"} {
    array set area {cells 0.0 taps 0.0 tree 0.0 repair 0.0 diodes 0.0 fill 0.0}
    array set count {cells 0 taps 0 tree 0 repair 0 diodes 0 fill 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            stop utilization "[$inst getName] is not placed"
        }
        set group [scd::instance_group $inst]
        set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr count($group)
    }
    set core [scd::core_area]
    if {$core <= 0.0 || $count(cells) == 0} {
        stop utilization "$database has no core area or no logic cells"
    }
    foreach group {cells taps tree repair diodes fill} {
        puts [format "%-8s %7d instances %10.0f um2 %6.1f%%" $group $count($group) $area($group) \
                  [expr {100.0 * $area($group) / $core}]]
    }
    set used [expr {$area(cells) + $area(taps) + $area(tree) + $area(repair) + $area(diodes)}]
    set utilization [expr {100.0 * $used / $core}]
    set text [format "%.1f%% of %.0f um2 core area, band %.1f%% to %.1f%%" $utilization $core \
                  $partition_utilization_min $partition_utilization_max]
    if {$utilization < $partition_utilization_min || $utilization > $partition_utilization_max} {
        fail utilization $text
    } else {
        pass utilization $text
    }
}

# LANE CHANNELS
# The floorplan check measures them the same way: the clear distance from a
# lane's north face to the nearest block above it across the face's span,
# where that block is another lane.
if {$level eq "scd_core"} {
    set blocks {}
    set lanes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend blocks $inst
        if {[[$inst getMaster] getName] eq "scd_lane"} {
            lappend lanes $inst
        }
    }
    if {[llength $lanes] != 4} {
        stop channel "the core holds [llength $lanes] lanes, expected 4"
    }
    set channels {}
    foreach inst $lanes {
        set box [$inst getBBox]
        set nearest ""
        foreach other $blocks {
            if {$other eq $inst} continue
            set near [$other getBBox]
            if {[$near xMax] <= [$box xMin] || [$near xMin] >= [$box xMax] || [$near yMin] < [$box yMax]} continue
            set gap [expr {[$near yMin] - [$box yMax]}]
            if {$nearest eq "" || $gap < [lindex $nearest 1]} {
                set nearest [list $other $gap]
            }
        }
        lassign $nearest other gap
        if {$other ne "" && [[$other getMaster] getName] eq "scd_lane"} {
            lappend channels [list [$other getName] [$inst getName] $gap]
        }
    }
    if {[llength $channels] != 3} {
        stop channel "[llength $channels] channels between lanes, expected 3 for a stack of four"
    }
    set wide 0
    foreach channel [lsort -index 0 $channels] {
        lassign $channel upper lower gap
        set text [format "%s to %s %.2f um, limit %.2f um" $upper $lower [expr {$gap / double($dbu)}] $lane_channel_max]
        if {$gap > round($lane_channel_max * $dbu)} {
            fail channel $text
            incr wide
        }
    }
    if {!$wide} {
        pass channel [format "three channels of %s um, limit %.2f um" \
                          [join [lmap channel [lsort -index 0 $channels] {format %.2f [expr {[lindex $channel 2] / double($dbu)}]}] {, }] \
                          $lane_channel_max]
    }
}

finish
