source [file join [file dirname [info script]] verdict.tcl]

# Reads check_antennas reports written by antenna_reports.tcl: INPUT or PIN
# lines head each net, then the checker's Pin, Layer and ratio lines.
proc read_report {path} {
    set ratios [dict create]
    set key ""
    set layer ""
    set ratio ""
    set own_pin ""
    set active 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^INPUT (\S+) gate (\S+)$} $line -> key gate]} {
            dict set ::lane_gate $key $gate
            set layer ""
            set own_pin ""
        } elseif {[regexp {^PIN (\S+)$} $line -> key]} {
            set layer ""
            set own_pin $key
        } elseif {[regexp {^Net: } $line] || [regexp {^\s*$} $line] || [regexp {^\[} $line]} {
        } elseif {[regexp {^\s+Pin:\s+(\S+) \((\S+)\)$} $line -> pin master]} {
            set layer ""
            set active [expr {$own_pin eq "" || $pin eq $own_pin}]
        } elseif {[regexp {^\s+Layer: (\S+)$} $line -> layer]} {
        } elseif {[regexp {^\s+(Partial|Cumulative) area ratio:\s+([-0-9.eE+]+|inf|nan)$} $line -> kind value]} {
            set ratio [expr {$kind eq "Partial" ? $value : ""}]
        } elseif {[regexp {^\s+Required ratio:\s+([-0-9.eE+]+) \((Gate|Side|Cumulative|Cumulative side) area\)\s*(\(VIOLATED\))?\s*$} $line -> required what]} {
            if {$what in {Gate Side} && $ratio ne "" && $required > 0.0 && $active} {
                if {$key eq "" || $layer eq ""} {
                    close $channel
                    stop input "$path gives a ratio outside a net and layer"
                }
                set field [list $key $layer $what]
                if {![dict exists $ratios {*}$field]} {
                    dict set ratios {*}$field [list $ratio $required]
                } else {
                    lassign [dict get $ratios {*}$field] known limit
                    dict set ratios {*}$field [list [expr {max($known, $ratio)}] [expr {min($limit, $required)}]]
                }
            }
            set ratio ""
        } else {
            close $channel
            stop input "$path: unread line '$line'"
        }
    }
    close $channel
    return $ratios
}

# INPUTS
set lane_gate [dict create]
set inside [read_report [input_files CHECK_LANE_REPORT]]
set outside [read_report [input_files CHECK_CORE_REPORT]]
if {[dict size $lane_gate] == 0 || [dict size $outside] == 0} {
    stop input "the reports hold no lane input or no core net into a lane"
}

# Gate area that the core's check gave each lane input.
set abstract_gate [dict create]
set channel [open [input_files CHECK_LANE_ABSTRACT]]
set pin ""
while {[gets $channel line] >= 0} {
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
        dict set abstract_gate $pin $area
    }
}
close $channel

# COMBINED RATIO AT EACH LANE PIN
# The lane's pins are on met3, so the core's metal joins the lane's own on
# met3 and the layers above. Their sum is taken over the smallest gate on
# the lane's net, against the larger of the two limits, which is the
# diffusion rule where a diode or driver joins either side below the layer.
set layers {met3 via3 met4 via4 met5}
set worst ""
set judged 0
set over 0
dict for {key by_layer} $outside {
    set name [lindex [split $key /] end]
    if {![dict exists $lane_gate $name]} {
        stop input "no lane input $name in the lane's report, for $key"
    }
    if {![dict exists $abstract_gate $name]} {
        stop input "no gate area for $name in the lane's abstract"
    }
    set gate [dict get $lane_gate $name]
    set scale [expr {[dict get $abstract_gate $name] / $gate}]
    dict for {layer by_kind} $by_layer {
        if {$layer ni $layers} continue
        dict for {kind entry} $by_kind {
            lassign $entry top limit
            set own 0.0
            if {[dict exists $inside $name $layer $kind]} {
                lassign [dict get $inside $name $layer $kind] own own_limit
                set limit [expr {max($limit, $own_limit)}]
            }
            set combined [expr {$own + $top * $scale}]
            set share [expr {$combined / $limit}]
            incr judged
            if {$share > 1.0} {
                incr over
                puts [format "over: %s %s %s area %.2f (%.2f lane, %.2f core) against %.2f" \
                          $key $layer [string tolower $kind] $combined $own [expr {$top * $scale}] $limit]
            }
            if {$worst eq "" || $share > [lindex $worst 0]} {
                set worst [list $share $key $layer $kind $combined $limit]
            }
        }
    }
}
if {$judged == 0} {
    stop input "no core ratio on met3 or above at a lane pin"
}
lassign $worst share key layer kind combined limit
set text [format "%d ratios at %d lane pins, worst %.2f against %.2f at %s on %s (%s area)" \
              $judged [dict size $outside] $combined $limit $key $layer [string tolower $kind]]
if {$over} {
    fail "antenna levels" "$over over the limit, $text"
} else {
    pass "antenna levels" $text
}
finish
