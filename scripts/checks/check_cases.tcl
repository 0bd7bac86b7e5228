#!/usr/bin/env tclsh
# Usage: check_cases.tcl CASE_DIR WORK_DIR

lassign $argv cases work
file mkdir $work

set commands {
    flat_timing {sta -no_splash -exit scripts/timing/flat_timing.tcl}
    clock_tree {sta -no_splash -exit scripts/timing/clock_tree.tcl}
    lane_budget {sta -no_splash -exit scripts/timing/lane_budget.tcl}
    utilization {openroad -no_splash -no_init -exit scripts/checks/utilization.tcl}
    model_check {sta -no_splash -exit scripts/timing/model_check.tcl}
    antenna_levels {tclsh scripts/checks/antenna_levels.tcl}
}
set timing_defaults [list FLAT_MODE func FLAT_CORNER slow FLAT_MACRO_LIBS "" \
    FLAT_CORE_NETLIST core.v FLAT_LANE_NETLIST lane.v \
    FLAT_CORE_SPEF core.spef FLAT_LANE_SPEF lane.spef FLAT_SDC clock.sdc CHECK_LIMITS ""]
set defaults [dict create \
    flat_timing $timing_defaults \
    clock_tree $timing_defaults \
    lane_budget {FLAT_MODE func FLAT_CORNER slow FLAT_MACRO_LIBS "" FLAT_CORE_NETLIST core_lanes.v \
        FLAT_CORE_SPEF core_lanes.spef FLAT_SDC core_lanes.sdc LANE_MODEL lane_model.lib LANE_SDC ""} \
    utilization {CHECK_LIMITS "" CHECK_LEFS lane_outline.lef} \
    model_check [concat $timing_defaults {MODEL_CORNER slow MODEL_LIB core_model.lib MODEL_SDC clock.sdc \
        MODEL_PORTS "data_in data_out" MODEL_ARRIVALS ""}] \
    antenna_levels {CHECK_LANE_REPORT antenna_lane.rpt CHECK_CORE_REPORT antenna_core.rpt \
        CHECK_LANE_ABSTRACT antenna_lane.lef}]

set channel [open $cases/cases.tcl r]
set table [regsub -all -line {^\s*#.*$} [read $channel] {}]
close $channel

set broken 0
foreach {name check settings expected} $table {
    set saved {}
    foreach {variable value} [dict merge [dict get $defaults $check] $settings] {
        if {[file extension $value] ne "" && [file dirname $value] eq "."} {
            set value $cases/$value
        }
        if {[info exists env($variable)]} {
            dict set saved $variable $env($variable)
        }
        set env($variable) $value
    }
    set status [catch {exec {*}[dict get $commands $check] 2>@1} output]
    foreach {variable value} [dict merge [dict get $defaults $check] $settings] {
        unset env($variable)
    }
    foreach {variable value} $saved {
        set env($variable) $value
    }

    set log [open $work/$name.log w]
    puts $log $output
    close $log

    set missing {}
    foreach line $expected {
        if {[string first $line $output] < 0} {
            lappend missing $line
        }
    }
    set fails [expr {[lsearch -glob $expected {FAIL *}] >= 0}]
    if {$fails && !$status} {
        lappend missing "a non-zero exit"
    } elseif {!$fails && $status} {
        lappend missing "a zero exit"
    }
    if {[llength $missing]} {
        puts "BROKEN $name: missing [join $missing {; }] (see $work/$name.log)"
        incr broken
    } else {
        puts "ok     $name: [join $expected {; }]"
    }
}
exit [expr {$broken ? 1 : 0}]
