#!/usr/bin/env tclsh
# Usage: floorplan_cases.tcl CASE_DIR WORK_DIR

lassign $argv cases work
file mkdir $work
set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
set lefs [list $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef $kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef]

set channel [open $cases/cases.tcl r]
set table [regsub -all -line {^\s*#.*$} [read $channel] {}]
close $channel

set broken 0
foreach {name database settings expected} $table {
    set env(FLOORPLAN_DB) $cases/$database
    set env(FLOORPLAN_SETTINGS) $cases/$settings
    set env(FLOORPLAN_LEFS) $lefs
    set status [catch {exec openroad -no_splash -no_init -exit scripts/checks/floorplan_rules.tcl 2>@1} output]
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
    }
    if {[llength $missing]} {
        puts "BROKEN $name: missing [join $missing {; }] (see $work/$name.log)"
        incr broken
    } else {
        puts "ok     $name: [join $expected {; }]"
    }
}
exit [expr {$broken ? 1 : 0}]
