source [file join [file dirname [info script]] verdict.tcl]

# INPUTS
set database [input_files CHECK_DB]
set level [setting CHECK_LEVEL]
set output [setting CHECK_REPORT]
if {$level ni {scd_lane scd_core}} {
    stop input "CHECK_LEVEL is '$level', not scd_lane or scd_core"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    stop input "$database holds no $level"
}

# GATE AREA OF EACH CELL PIN
# The database's Tcl interface cannot return it, so it comes from the LEF.
set gate_area [dict create]
foreach lef [input_files CHECK_CELL_LEF] {
    set channel [open $lef]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
        regexp {^\s*MACRO\s+(\S+)} $line -> macro
        regexp {^\s*PIN\s+(\S+)} $line -> pin
        if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
            dict set gate_area $macro $pin $area
        }
    }
    close $channel
}

# NETS ACROSS THE LANE'S EDGE
# In the lane, the net of each input and its smallest gate. In the core,
# each net that reaches an input of a lane.
set nets {}
if {$level eq "scd_lane"} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set smallest ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {![dict exists $gate_area $master $pin]} continue
            set area [dict get $gate_area $master $pin]
            if {$smallest eq "" || $area < $smallest} {
                set smallest $area
            }
        }
        if {$smallest ne ""} {
            lappend nets [list $net "INPUT [$bterm getName] gate $smallest"]
        }
    }
} else {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "scd_lane"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            lappend nets [list [$iterm getNet] "PIN [$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
if {[llength $nets] == 0} {
    stop input "$database has no net across a lane's edge"
}

# ANTENNA REPORT OF EACH NET
set channel [open $output w]
set scratch $output.net
foreach entry $nets {
    lassign $entry net header
    if {[$net getWire] eq "NULL"} {
        close $channel
        stop input "[$net getName] has no routed wire in $database"
    }
    check_antennas -verbose -net [$net getName] -report_file $scratch
    set report [open $scratch]
    puts $channel $header
    puts -nonewline $channel [read $report]
    close $report
}
close $channel
file delete $scratch
pass reports "[llength $nets] nets of $database in $output"
finish
