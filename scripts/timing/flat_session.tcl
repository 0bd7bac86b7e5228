source [file join [file dirname [info script]] ../checks/verdict.tcl]
source [file join [file dirname [info script]] quiet.tcl]

# INPUTS
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
if {$corner ni {slow fast}} {
    stop input "FLAT_CORNER is '$corner', not slow or fast"
}
set label [setting SCD_LABEL_$corner]

# Each corner has its own parasitics, so a SPEF path may hold % for the
# corner's label.
foreach name {FLAT_CORE_SPEF FLAT_LANE_SPEF} {
    if {[info exists env($name)]} {
        set env($name) [string map [list % $label] $env($name)]
    }
}
puts "$check in mode $mode at $label"

set libraries [input_files SCD_[string toupper $corner]_LIBS]
if {[info exists env(FLAT_MACRO_LIBS)] && $env(FLAT_MACRO_LIBS) ne ""} {
    foreach library [input_files FLAT_MACRO_LIBS] {
        if {$library ni $libraries} {
            lappend libraries $library
        }
    }
}
set core_netlist [input_files FLAT_CORE_NETLIST]
set lane_netlist [input_files FLAT_LANE_NETLIST]
set core_spef [input_files FLAT_CORE_SPEF]
set lane_spef [input_files FLAT_LANE_SPEF]
set sdc constraints/scd_core/$mode.sdc
if {[info exists env(FLAT_SDC)] && $env(FLAT_SDC) ne ""} {
    set sdc $env(FLAT_SDC)
}
if {![file readable $sdc]} {
    stop input "constraints $sdc are not readable"
}

# LIBRARIES
foreach library $libraries {
    quiet liberty [list read_liberty $library]
}

# NETLISTS
# The core netlist holds the lanes as instances of scd_lane, and the lane
# netlist gives their contents, so the design is linked flat.
quiet netlist [list read_verilog $core_netlist]
quiet netlist [list read_verilog $lane_netlist]
quiet link {link_design -no_black_boxes scd_core}
set lanes [get_cells -quiet -filter "ref_name == scd_lane" *]
set lane_names [lsort [lmap lane $lanes {get_full_name $lane}]]
if {[llength $lanes] != 4} {
    stop link "the core holds [llength $lanes] instances of scd_lane, expected 4"
}
foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} {
        stop link "[get_full_name $lane] is a leaf cell, so the lane netlist did not take its place"
    }
}
pass link "scd_core with [join $lane_names {, }] from $lane_netlist"

# PARASITICS
quiet parasitics [list read_spef $core_spef]
foreach name $lane_names {
    quiet parasitics [list read_spef -path $name $lane_spef]
}

# ANNOTATION
# Every driver with a load must have its wire annotated. A driver without a
# load has no wire to extract, and a tie cell starts no timed path, so both
# are counted but not failed.
proc has_load {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                $edges finish
                return 1
            }
        }
        $edges finish
    }
    return 0
}

# missing, unloaded, tie or loaded
proc driver_kind {name} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        return [expr {[has_load [sta::get_port_pin $port]] ? "loaded" : "unloaded"}]
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return missing
    }
    if {![has_load $pin]} {
        return unloaded
    }
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
    return [expr {[llength $inputs] ? "loaded" : "tie"}]
}

set text [quiet annotation {report_parasitic_annotation -report_unannotated}]
set section ""
array set found {unannotated {} partial {}}
array set counted {}
foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section unannotated
        set counted($section) $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        set counted($section) $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        lappend found($section) $name
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
        continue
    } else {
        stop annotation "unread line in the annotation report: '$line'"
    }
}
foreach section {unannotated partial} {
    if {![info exists counted($section)]} {
        stop annotation "the annotation report gives no count of $section drivers"
    }
    if {$counted($section) != [llength $found($section)]} {
        stop annotation "the annotation report counts $counted($section) $section drivers and lists [llength $found($section)]"
    }
}
set missing {}
set unloaded 0
set ties 0
foreach name [concat $found(unannotated) $found(partial)] {
    switch [driver_kind $name] {
        missing { stop annotation "the annotation report names $name, which is not in the design" }
        unloaded { incr unloaded }
        tie { incr ties }
        loaded { lappend missing $name }
    }
}
if {[llength $missing]} {
    stop annotation [format "%d loaded drivers have no parasitics or only part of them, such as %s" \
                         [llength $missing] [join [lrange $missing 0 4] {, }]]
}
pass annotation "every loaded net of the core and the lanes annotated ($unloaded drivers without a load and $ties tie outputs left out)"

# CONSTRAINTS
# The SDC places its port delays at the mean clock arrival once it is told
# that the tree is built.
set ::clock_tree_built 1
quiet constraints [list read_sdc $sdc]
if {![llength [all_clocks]]} {
    stop constraints "$sdc defines no clock"
}
set_propagated_clock [all_clocks]
pass constraints "$sdc, clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }] propagated"
