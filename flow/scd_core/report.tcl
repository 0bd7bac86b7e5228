source flow/scd_core/settings.tcl
set build $::env(CORE_BUILD)
set stage $::env(CORE_STAGE)
read_db $build/$stage.odb
source flow/scd_core/corners.tcl
read_sdc flow/scd_core/flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# UTILIZATION
# Standard cells and taps over the core area left free by the SRAMs, the
# lanes and their keep-out halos.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set block_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set block_area [expr {$block_area + ([microns [$master getWidth]] + 2 * $macro_halo)
                              * ([microns [$master getHeight]] + 2 * $macro_halo)}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
puts [format "utilization: %d cells, %.0f um2 in %.0f um2 free of %.0f um2 core, %.1f%%" \
          $cells $cell_area [expr {$core_area - $block_area}] $core_area \
          [expr {100.0 * $cell_area / ($core_area - $block_area)}]]

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
puts [format "slow corner: setup WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -corner slow -max]]
puts [format "fast corner: hold WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -min -corner fast] [sta::total_negative_slack -corner fast -min]]
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -group_path_count 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SRAM PINS
# Slew on the address and mask pins at the slow corner, against the SDC's
# limit, and the span of the read-data nets, which the macro drives with
# about 28 fF (some 120 um of wire).
set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]
set worst_slew 0.0
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
    if {![regexp {/(addr|wmask)} [get_full_name $pin]]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "SRAM address and mask pins: worst slew %.3f ns at %s" $worst_slew $worst_pin]
set longest 0.0
foreach pin [get_pins -of_objects $srams -filter "direction == output"] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set box [$net getTermBBox]
    set span [microns [expr {[$box dx] + [$box dy]}]]
    if {$span > $longest} {
        set longest $span
        set longest_net [$net getName]
    }
}
puts [format "SRAM read data: longest net %.1f um (%s)" $longest $longest_net]

# CHANNELS
# Clear distance from each face of every block to the next block or the core
# edge, measured over the face's span.
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks $inst
    }
}
puts [format "%-34s %-6s %8s %8s %8s %8s" block orient south north west east]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $blocks] {
    set box [$inst getBBox]
    set clear [dict create \
        south [microns [expr {[$box yMin] - [$core yMin]}]] north [microns [expr {[$core yMax] - [$box yMax]}]] \
        west [microns [expr {[$box xMin] - [$core xMin]}]] east [microns [expr {[$core xMax] - [$box xMax]}]]]
    foreach other $blocks {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$near xMax] > [$box xMin] && [$near xMin] < [$box xMax]} {
            if {[$near yMin] >= [$box yMax]} {
                dict set clear north [expr {min([dict get $clear north], [microns [expr {[$near yMin] - [$box yMax]}]])}]
            }
            if {[$near yMax] <= [$box yMin]} {
                dict set clear south [expr {min([dict get $clear south], [microns [expr {[$box yMin] - [$near yMax]}]])}]
            }
        }
        if {[$near yMax] > [$box yMin] && [$near yMin] < [$box yMax]} {
            if {[$near xMin] >= [$box xMax]} {
                dict set clear east [expr {min([dict get $clear east], [microns [expr {[$near xMin] - [$box xMax]}]])}]
            }
            if {[$near xMax] <= [$box xMin]} {
                dict set clear west [expr {min([dict get $clear west], [microns [expr {[$box xMin] - [$near xMax]}]])}]
            }
        }
    }
    puts [format "%-34s %-6s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] \
              {*}[lmap side {south north west east} {dict get $clear $side}]]
}
