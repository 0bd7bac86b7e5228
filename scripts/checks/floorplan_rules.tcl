set failures 0

proc pass {rule text} {
    puts "PASS $rule: $text"
}

proc fail {rule text} {
    puts "FAIL $rule: $text"
    incr ::failures
}

proc note {rule text} {
    puts "NOTE $rule: $text"
}

proc finish {} {
    puts [expr {$::failures ? "floorplan rules: $::failures violations" : "floorplan rules: clean"}]
    exit [expr {$::failures ? 1 : 0}]
}

proc require_files {variable} {
    if {![info exists ::env($variable)] || ![llength $::env($variable)]} {
        fail input "$variable is not set"
        finish
    }
    foreach path $::env($variable) {
        if {![file readable $path]} {
            fail input "$variable names $path, which is not readable"
            finish
        }
    }
    return $::env($variable)
}

proc by_name {objects} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $objects]
}

# INPUTS
set database [require_files FLOORPLAN_DB]
set settings_files [require_files FLOORPLAN_SETTINGS]
set chains_required [expr {[info exists env(FLOORPLAN_CHAINS)] && $env(FLOORPLAN_CHAINS) eq "required"}]

if {[file extension $database] eq ".def"} {
    set platform $env(FLOW_HOME)/platforms/sky130hd/lef
    read_lef $platform/sky130_fd_sc_hd.tlef
    read_lef $platform/sky130_fd_sc_hd_merged.lef
    foreach lef [expr {[info exists env(FLOORPLAN_LEFS)] ? $env(FLOORPLAN_LEFS) : ""}] {
        if {![file readable $lef]} {
            fail input "LEF $lef is not readable"
            finish
        }
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail input "$database holds no design"
    finish
}
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
if {$level ni {scd_core scd_lane}} {
    fail input "top block $level is neither scd_core nor scd_lane"
    finish
}
puts "checking $level in $database against $settings_files"

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# SETTINGS
# Tcl files of set commands are read whole. Other files (a level's config.mk
# or a flow script) give their NAME = value lines, single-line set commands
# and the signal layers of set_routing_layers. Later files win, and names are
# taken in lower case.
set settings [dict create]
foreach path $settings_files {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set interpreter [interp create -safe]
    if {[catch {$interpreter eval $text}] == 0} {
        foreach name [$interpreter eval {info vars}] {
            if {![$interpreter eval [list array exists $name]]} {
                dict set settings [string tolower $name] [$interpreter eval [list set $name]]
            }
        }
    } else {
        foreach line [split $text "\n"] {
            if {[regexp {^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
                dict set settings [string tolower $name] $value
            } elseif {[regexp {^\s*set\s+([A-Za-z_][A-Za-z0-9_]*)\s+([^\s\{\[]+)\s*$} $line -> name value]} {
                dict set settings [string tolower $name] $value
            } elseif {[regexp {^\s*set_routing_layers\s.*-signal\s+(\S+)-(\S+)} $line -> low high]} {
                dict set settings min_routing_layer $low
                dict set settings max_routing_layer $high
            }
        }
    }
    interp delete $interpreter
}
if {![dict exists $settings max_routing_layer]} {
    fail input "no max_routing_layer in $settings_files"
    finish
}

proc setting {name {default ""}} {
    if {[dict exists $::settings $name]} {
        return [dict get $::settings $name]
    }
    return $default
}

# BLOCKS
set srams {}
set lanes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_sram_* $master]} {
        lappend srams $inst
    } elseif {$master eq "scd_lane"} {
        lappend lanes $inst
    }
}
set srams [by_name $srams]
set lanes [by_name $lanes]
set blocks [concat $srams $lanes]
if {$level eq "scd_core"} {
    if {[llength $srams] == 6 && [llength $lanes] == 4} {
        pass blocks "6 SRAMs and 4 lanes"
    } else {
        fail blocks "[llength $srams] SRAMs and [llength $lanes] lanes, expected 6 and 4"
    }
}
foreach inst $blocks {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
        fail blocks "[$inst getName] is not placed"
    }
}

# ORIENTATION
# N and FS only. A block turned by 90 degrees puts its read or write face on a
# side, and its pins off their tracks.
set turned 0
foreach inst $blocks {
    if {[$inst getOrient] ni {R0 MX}} {
        fail orientation "[$inst getName] is [$inst getOrient], only R0 (N) and MX (FS) are allowed"
        incr turned
    }
}
foreach name {round_buffer_orient mask_store_orient lane_orient} {
    foreach orient [setting $name] {
        if {$orient ni {N FS}} {
            fail orientation "settings $name holds $orient, only N and FS are allowed"
            incr turned
        }
    }
}
if {!$turned && [llength $blocks]} {
    pass orientation "[llength $blocks] blocks in N or FS"
}

# CHANNELS
# Clear distance from each face to the next block, or to the core edge,
# across the face's span. An SRAM's south face in the LEF carries port 0
# (write) and its north face port 1 (read); FS swaps them.
set core [$block getCoreArea]

proc face_port {inst side} {
    if {[[$inst getMaster] getName] eq "scd_lane"} {
        return lane
    }
    if {$side in {west east}} {
        return side
    }
    set flipped [expr {[$inst getOrient] eq "MX"}]
    return [expr {($side eq "south") != $flipped ? "write" : "read"}]
}

proc clearance {inst side} {
    set box [$inst getBBox]
    set core $::core
    switch $side {
        south { set distance [expr {[$box yMin] - [$core yMin]}] }
        north { set distance [expr {[$core yMax] - [$box yMax]}] }
        west { set distance [expr {[$box xMin] - [$core xMin]}] }
        east { set distance [expr {[$core xMax] - [$box xMax]}] }
    }
    set neighbour ""
    foreach other $::blocks {
        if {$other eq $inst} continue
        set near [$other getBBox]
        set across_x [expr {[$near xMax] > [$box xMin] && [$near xMin] < [$box xMax]}]
        set across_y [expr {[$near yMax] > [$box yMin] && [$near yMin] < [$box yMax]}]
        set gap ""
        if {$side eq "south" && $across_x && [$near yMax] <= [$box yMin]} { set gap [expr {[$box yMin] - [$near yMax]}] }
        if {$side eq "north" && $across_x && [$near yMin] >= [$box yMax]} { set gap [expr {[$near yMin] - [$box yMax]}] }
        if {$side eq "west" && $across_y && [$near xMax] <= [$box xMin]} { set gap [expr {[$box xMin] - [$near xMax]}] }
        if {$side eq "east" && $across_y && [$near xMin] >= [$box xMax]} { set gap [expr {[$near xMin] - [$box xMax]}] }
        if {$gap ne "" && $gap < $distance} {
            set distance $gap
            set neighbour $other
        }
        if {$across_x && $across_y} {
            return [list overlap $other]
        }
    }
    return [list [microns $distance] $neighbour]
}

set opposite {south north north south west east east west}
set channel_faults 0
foreach inst $srams {
    set widths {}
    foreach side {south north west east} {
        lassign [clearance $inst $side] width neighbour
        if {$width eq "overlap"} {
            fail channel "[$inst getName] overlaps [$neighbour getName]"
            incr channel_faults
            break
        }
        lappend widths [format %s=%.2f $side $width]
        set port [face_port $inst $side]
        set facing [expr {$neighbour eq "" ? "edge" : [face_port $neighbour [dict get $opposite $side]]}]
        if {$port eq "side"} {
            set minimum 15.0
        } elseif {$facing in {read write}} {
            set minimum 60.0
            if {$facing ne $port} {
                fail channel "[$inst getName] $side $port face meets the $facing face of [$neighbour getName]"
                incr channel_faults
            }
        } else {
            set minimum 40.0
        }
        if {$width < $minimum - 0.005} {
            fail channel [format "%s %s %s face has %.2f um clear, at least %.0f um needed" \
                              [$inst getName] $side $port $width $minimum]
            incr channel_faults
        }
    }
    note channel "[$inst getName] [$inst getOrient] [join $widths]"
}
foreach inst $lanes {
    foreach side {south north} {
        lassign [clearance $inst $side] width neighbour
        if {$width eq "overlap"} {
            fail channel "[$inst getName] overlaps [$neighbour getName]"
            incr channel_faults
            break
        }
        if {$neighbour eq "" || [[$neighbour getMaster] getName] ne "scd_lane"} continue
        if {$width > 30.005} {
            fail channel [format "%s %s channel to %s is %.2f um, at most 30 um allowed" \
                              [$inst getName] $side [$neighbour getName] $width]
            incr channel_faults
        } elseif {$side eq "south"} {
            note channel [format "%s to %s %.2f um" [$inst getName] [$neighbour getName] $width]
        }
    }
}
if {!$channel_faults && [llength $blocks]} {
    pass channel "SRAM read and write faces at least 40 um clear (60 um between two SRAMs), side faces 15 um, lane channels at most 30 um"
}

# KEEP-OUTS
# No cell may enter the halo that the flow keeps around every block.
if {[llength $blocks]} {
    set halo [setting macro_halo]
    if {$halo eq ""} {
        fail keepout "no macro_halo in the settings"
    } else {
        set reach [expr {round($halo * $dbu) - 1}]
        set intruders 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
            set box [$inst getBBox]
            foreach other $blocks {
                set near [$other getBBox]
                if {[$box xMax] > [$near xMin] - $reach && [$box xMin] < [$near xMax] + $reach
                    && [$box yMax] > [$near yMin] - $reach && [$box yMin] < [$near yMax] + $reach} {
                    if {[incr intruders] <= 10} {
                        fail keepout "[$inst getName] lies within $halo um of [$other getName]"
                    }
                }
            }
        }
        if {$intruders > 10} {
            fail keepout "[expr {$intruders - 10}] more cells within the keep-out"
        } elseif {!$intruders} {
            pass keepout "no cell within $halo um of a block"
        }
    }
}

# PINS
# Sides of the level's own pins, and of the lane pins seen in the lane's
# abstract at the core.
set rules(scd_core) {left {syn_*} right {cor_*} bottom {clk rst_n pclk presetn apb_* scan_* test_mode}}
set rules(scd_lane) {left {rnd_*} right {msk_*}}

proc rule_side {level name} {
    foreach {side patterns} $::rules($level) {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return ""
}

proc box_side {box x0 y0 x1 y1} {
    set sides {}
    if {[$box xMin] <= $x0} { lappend sides left }
    if {[$box xMax] >= $x1} { lappend sides right }
    if {[$box yMin] <= $y0} { lappend sides bottom }
    if {[$box yMax] >= $y1} { lappend sides top }
    return $sides
}

set die [$block getDieArea]
set pin_faults 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected [rule_side $level $name]
    if {$expected eq ""} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail pins "$name has no placed pin, it belongs on the $expected side"
        incr pin_faults
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set sides [box_side $box [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
            if {$expected ni $sides} {
                fail pins "$name is on the [expr {[llength $sides] ? [join $sides /] : {inner}}] side, it belongs on the $expected side"
                incr pin_faults
            }
        }
    }
}
foreach {side patterns} [setting pin_sides] {
    foreach pattern $patterns {
        set expected [rule_side $level [string map {* x ? x} $pattern]]
        if {$expected ne "" && $expected ne $side} {
            fail pins "settings pin_sides puts $pattern on the $side side, it belongs on the $expected side"
            incr pin_faults
        }
    }
}
if {[llength $lanes]} {
    set master [[lindex $lanes 0] getMaster]
    foreach mterm [$master getMTerms] {
        set expected [rule_side scd_lane [$mterm getName]]
        if {$expected eq ""} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set sides [box_side $box 0 0 [$master getWidth] [$master getHeight]]
                if {$expected ni $sides} {
                    fail pins "lane abstract pin [$mterm getName] is not on the lane's $expected face"
                    incr pin_faults
                }
            }
        }
    }
}
if {!$pin_faults} {
    pass pins "pins on their sides ([join [lmap {side patterns} $rules($level) {string cat $side: [join $patterns ,]}] {; }])"
}

# ROUTING LAYERS
# Lanes route on met1 to met4, the core on met1 to met5.
set tech [[ord::get_db] getTech]
set top_layer [dict get {scd_core met5 scd_lane met4} $level]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set layer_faults 0
foreach name {min_routing_layer max_routing_layer} expected [list met1 $top_layer] {
    set value [setting $name]
    if {$value ne $expected} {
        fail layers "settings $name is '$value', $level needs $expected"
        incr layer_faults
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                fail layers "pin [$bterm getName] is on [$layer getName], above $top_layer"
                incr layer_faults
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                fail layers "supply net [$net getName] has a wire on [$layer getName], above $top_layer"
                incr layer_faults
                break
            }
        }
    }
}
if {[llength $lanes]} {
    set master [[lindex $lanes 0] getMaster]
    set lane_limit [[$tech findLayer met4] getRoutingLevel]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $lane_limit} {
                    fail layers "lane abstract pin [$mterm getName] is on [$layer getName], above met4"
                    incr layer_faults
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $lane_limit} {
            fail layers "lane abstract has an obstruction on [$layer getName], above met4"
            incr layer_faults
        }
    }
}
if {!$layer_faults} {
    pass layers "met1 to $top_layer[expr {[llength $lanes] ? ", lanes met1 to met4" : ""}]"
}

# UTILIZATION
# 50% is the target. A lane counts its cells and taps over its core; the core
# counts its cells over the area left free by blocks and their keep-outs.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set free_area $core_area
set cell_area 0.0
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {[$master isBlock]} {
        set halo [setting macro_halo 0]
        set free_area [expr {$free_area - ($width + 2 * $halo) * ($height + 2 * $halo)}]
    } elseif {[$inst getPlacementStatus] ne "NONE"} {
        set cell_area [expr {$cell_area + $width * $height}]
        incr placed
    }
}
set utilization [expr {100.0 * $cell_area / $free_area}]
if {$placed == 0} {
    note utilization "no placed cells"
} elseif {$utilization > 55.0} {
    fail utilization [format "%.1f%% of %.0f um2, above 55%% (target 50%%)" $utilization $free_area]
} else {
    pass utilization [format "%.1f%% of %.0f um2 (target 50%%, limit 55%%)" $utilization $free_area]
}

# SCAN CHAINS
# Chains are traced through buffers, inverters and lockup latches from
# scan_in to scan_out. At the core, chains 0 to 3 are its own and chain
# 4 + 4k + j passes through chain j of lane k.
proc is_flop {inst} {
    return [regexp {^sky130_fd_sc_hd__s(e?df)} [[$inst getMaster] getName]]
}

# Buffers, inverters and delay cells have one signal input and one output.
proc passes_through {inst} {
    set master [$inst getMaster]
    if {[string match *__dlxtn_* [$master getName]]} {
        return 1
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            if {[is_flop $inst] && [[$iterm getMTerm] getName] ne "Q"} continue
            return [$iterm getNet]
        }
    }
    return ""
}

# The next chain element after net: a scan input (SCD), a lane's scan_in bit,
# or a scan_out port, reached through buffers and latches only.
proc next_elements {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {$current in $seen} continue
        lappend seen $current
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_flop $inst] && $pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] getName] eq "scd_lane" && [string match scan_in* $pin]} {
                lappend found [list lane $inst $pin]
            } elseif {[passes_through $inst]} {
                set next [output_net $inst]
                if {$next ne ""} {
                    lappend nets $next
                }
            }
        }
    }
    return $found
}

proc trace_chain {start} {
    set flops {}
    set net $start
    while {1} {
        set found [next_elements $net]
        if {[llength $found] != 1} {
            return [list $flops $found]
        }
        lassign [lindex $found 0] kind object
        if {$kind ne "flop"} {
            return [list $flops $found]
        }
        lappend flops $object
        if {[llength $flops] > 5000} {
            return [list $flops loop]
        }
        set net [output_net $object]
        if {$net eq ""} {
            return [list $flops {}]
        }
    }
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return ""
    }
    return [$bterm getNet]
}

set flop_count 0
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        incr flop_count
    }
}
# scd_sync and scd_reset_sync name their first stage stage1, which synthesis
# keeps as stage1_reg under the instance.
set patterns [setting sync_first_stage {*/stage1_reg*}]
if {!$flop_count && !$chains_required} {
    note scan "no scan flops yet, chains not checked"
} else {
    set chain_faults 0
    if {!$flop_count} {
        fail scan "no scan flops, the chains are required here"
        incr chain_faults
    }
    set lengths {}
    for {set chain 0} {$chain < 4} {incr chain} {
        set net [port_net scan_in\[$chain\]]
        if {$net eq ""} {
            fail scan "scan_in\[$chain\] is not connected"
            incr chain_faults
            continue
        }
        lassign [trace_chain $net] flops end
        lappend lengths [llength $flops]
        if {$end ne [list [list port scan_out\[$chain\]]]} {
            fail scan "chain $chain ends after [llength $flops] flops at '$end', not at scan_out\[$chain\]"
            incr chain_faults
        }
        if {[llength $flops] > 1200} {
            fail scan "chain $chain has [llength $flops] flops, more than 1,200"
            incr chain_faults
        }
        set last [lindex $flops end]
        if {$last ne ""} {
            foreach pattern $patterns {
                if {[string match $pattern [$last getName]]} {
                    fail scan "chain $chain ends on the synchronizer first stage [$last getName]"
                    incr chain_faults
                }
            }
        }
    }
    set total [tcl::mathop::+ {*}$lengths]
    if {[llength $lengths] == 4 && [tcl::mathfunc::max {*}$lengths] > 0} {
        set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths])
                          / [tcl::mathfunc::max {*}$lengths]}]
        if {$spread > 10.0} {
            fail scan [format "chains of %s flops differ by %.1f%%, more than 10%%" [join $lengths ,] $spread]
            incr chain_faults
        }
    }
    if {$total != $flop_count} {
        fail scan "the chains hold $total of the $flop_count scan flops"
        incr chain_faults
    }
    foreach lane $lanes {
        if {![regexp {[0-9]+} [$lane getName] index] || $index > 3} {
            fail scan "lane [$lane getName] has no index 0 to 3 in its name"
            incr chain_faults
            continue
        }
        for {set bit 0} {$bit < 4} {incr bit} {
            set chain [expr {4 + 4 * $index + $bit}]
            set net [port_net scan_in\[$chain\]]
            set found [expr {$net eq "" ? {} : [next_elements $net]}]
            if {$found ne [list [list lane $lane scan_in\[$bit\]]]} {
                fail scan "scan_in\[$chain\] does not reach [$lane getName]/scan_in\[$bit\] alone"
                incr chain_faults
            }
            set iterm [$lane findITerm scan_out\[$bit\]]
            set found [expr {[$iterm getNet] eq "NULL" ? {} : [next_elements [$iterm getNet]]}]
            if {$found ne [list [list port scan_out\[$chain\]]]} {
                fail scan "[$lane getName]/scan_out\[$bit\] does not reach scan_out\[$chain\] alone"
                incr chain_faults
            }
        }
    }
    if {!$chain_faults} {
        pass scan "chains 0 to 3 of [join $lengths {, }] flops[expr {[llength $lanes] ? {, lane chains 4 to 19 connected} : {}}]"
    }
}

finish
