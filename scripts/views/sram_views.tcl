#!/usr/bin/env tclsh

set masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set kit [file join $env(PDK_ROOT) sky130A libs.ref sky130_sram_macros]
set out [lindex $argv 0]
if {$out eq ""} {
    puts stderr "usage: sram_views.tcl OUTPUT_DIR"
    exit 1
}
file mkdir $out

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

set report {}
foreach master $masters {

    # LIBERTY WITHOUT THE PIN SLEW LIMIT
    # The kit gives these pins a 0.04 ns limit that no cell meets at the slow
    # corner, so repair_design stops on it. The SDC's max transition holds the
    # same pins instead, and sign-off lists them as macro pins.
    set lib [file join $kit lib ${master}_TT_1p8V_25C.lib]
    set pending ""
    set removed 0
    set lines {}
    foreach line [split [slurp $lib] "\n"] {
        if {[regexp {^\s*max_transition\s*:\s*([0-9.]+)\s*;} $line -> limit]} {
            set pending $limit
            incr removed
            continue
        }
        if {$pending ne "" && [regexp {^\s*pin\s*\(\s*([^)\s]+)\s*\)} $line -> name]} {
            lappend report [list $master $name $pending]
            set pending ""
        }
        lappend lines $line
    }
    if {$removed == 0} {
        puts stderr "$lib: no pin max_transition found, the kit view has changed"
        exit 1
    }
    spill [file join $out [file tail $lib]] [join $lines "\n"]

    # LEF WITH GATE AREA ON INPUTS
    # The kit LEF has no antenna data, so check_antennas would pass nets that
    # break the rule at the macro pin.
    set lef [file join $kit lef $master.lef]
    set text [slurp $lef]
    set count 0
    set lines {}
    foreach line [split $text "\n"] {
        lappend lines $line
        if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            lappend lines "      ANTENNAGATEAREA 0.06 ;"
            incr count
        }
    }
    if {$count == 0} {
        puts stderr "$lef: no input pins found"
        exit 1
    }
    spill [file join $out $master.lef] [join $lines "\n"]
    puts "$master: $removed pin limits removed, $count input pins given a gate area"
}

# PINS THAT CARRIED THE LIMIT
set table "master\tpins\tlimit_ns\n"
foreach row $report {
    lassign $row master pins limit
    append table "$master\t$pins\t$limit\n"
}
spill [file join $out sram_pin_limits.tsv] $table
puts -nonewline $table
