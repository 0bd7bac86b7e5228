source flow/scd_core/settings.tcl
source flow/scd_core/scan.tcl
set build $::env(CORE_BUILD)
read_db $build/3_pdn.odb
source flow/scd_core/corners.tcl
read_sdc flow/scd_core/flow.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# SRAM PIN BUFFERS
# The RTL gives every SRAM address and mask pin a buffer of its own for a
# sharp edge at the pin. Placement repair removes such buffers as redundant,
# and a dont_touch buffer stops repair of its input net (RSZ-3006), so the
# short net from the buffer to the pin is kept instead.
set pin_buffers {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *] -filter "direction == input"] {
    if {![regexp {/(addr|wmask)[0-9]+\[} [get_full_name $pin]]} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        if {[string match *__buf_* [get_property [get_cells -of_objects $driver] ref_name]]} {
            set_dont_touch $net
            lappend pin_buffers [sta::sta_to_db_pin $pin] [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        }
    }
}
puts "SRAM pin buffers: [expr {[llength $pin_buffers] / 2}]"

# SCAN FLOPS
puts "scan: [replace_scan_flops] flops replaced"

# GLOBAL PLACEMENT
# conb_1 beside some cells breaks npc.2, so it keeps a site clear on each side.
# The spine and the mask store's write channels hold most of the core's
# logic and all of its north-south wires, and a placement driven by
# wirelength alone left 708 global route overflows at the mouth of the
# southern write channel. Routability-driven placement spreads the cells
# where the wire estimate is congested.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -skip_io -routability_driven -density $place_density -pad_left 1 -pad_right 1
source $build/pin_constraints.tcl
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20 -min_distance 0.68

# LANE IDLE REGISTERS
# The register that a lane's rnd_ready sets is read by the round load gates
# beside the ingest register, which drive the lane's rnd_valid. Placement
# had put lane 0's beside lane 0, so its path ran down to those gates and
# back, 2.5 mm through 29 repeaters, and reached the lane 8.7 ns after the
# lane's latest register clock, where the lane's input budget leaves the
# core 6.0 ns (core-g34). Each goes on the driver of its lane's rnd_valid
# after the first placement, and stays there through the timing-driven
# placement, whose buffers would otherwise keep its nets where it was. The
# rnd_valid net is followed back through buffers and inverters, and the cone
# of rnd_ready forward through up to eight cells.
set idle_registers {}
foreach lane [get_cells -filter "ref_name == scd_lane" *] {
    set lane_inst [sta::sta_to_db_inst $lane]
    set driver NULL
    set net [[$lane_inst findITerm rnd_valid] getNet]
    while {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
    set registers {}
    set nets [list [[$lane_inst findITerm rnd_ready] getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$inst eq $lane_inst || ![$iterm isInputSignal]} continue
                if {[$inst findITerm CLK] ne "NULL"} {
                    lappend registers $inst
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    set registers [lsort -unique $registers]
    if {$driver eq "NULL" || [llength $registers] != 1} {
        error "lane idle: [$lane_inst getName] rnd_valid driver $driver, [llength $registers] registers behind rnd_ready"
    }
    set register [lindex $registers 0]
    $register setLocation {*}[$driver getLocation]
    $register setPlacementStatus LOCKED
    lappend idle_registers $register
}
puts "lane idle: [llength $idle_registers] registers put on their rnd_valid drivers"

# ROUND LOAD MUXES AND COMMIT ARBITRATION
# The four lanes share one rnd_data bus, selected in u_commit between the
# ingest register and the round buffer's read registers by read3_valid and
# read3_load. Placement put those two flops among the read pipeline, 950 um
# south of the muxes, and the muxes beside the read registers above the
# round buffer, 1.2 mm from lane 3, so the bus reached lane 3 9.4 ns after
# the lane's reference, where its budget gives the core 6.0 ns. The commit
# arbitration, fed by msk_valid on the lanes' east faces, stood west of the
# stack with the read pipeline, and lane 1's msk_valid took 8.1 ns to reach
# it, against a share of 7.0 ns (core-g39). The muxes and their select flops
# go in the load channel, the arbitration and its flops on the spine, both
# level with the middle of the stack, and stay there through the
# timing-driven placement.

# Cells within some logic levels of a net, back to its driver or forward to
# its loads, up to the first flops. Buffers and inverters are not counted
# as levels. Returns the gates in the order found and the flops.
proc scd_cone {net direction levels} {
    set gates [dict create]
    set flops [dict create]
    set front [list [list $net 0]]
    while {[llength $front]} {
        set front [lassign $front item]
        lassign $item net depth
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inward [expr {$direction eq "back" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
            if {!$inward || [[$inst getMaster] isBlock]} continue
            if {[$inst findITerm CLK] ne "NULL"} {
                dict set flops $inst 1
                continue
            }
            set level $depth
            if {![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
                incr level
            }
            if {$level > $levels || [dict exists $gates $inst]} continue
            dict set gates $inst 1
            foreach next [$inst getITerms] {
                set onward [expr {$direction eq "back" ? [$next isInputSignal] : [$next isOutputSignal]}]
                if {$onward && [$next getNet] ne "NULL" && [[$next getNet] getSigType] eq "SIGNAL"} {
                    lappend front [list [$next getNet] $level]
                }
            }
        }
    }
    return [list [dict keys $gates] [dict keys $flops]]
}

# Rows of up to 60 um, growing away from a lane face and centred on a line.
proc scd_place_block {insts face_x middle_y side} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set width [expr {round(60.0 * $dbu)}]
    set total 0
    foreach inst $insts {
        incr total [[$inst getMaster] getWidth]
    }
    set rows [expr {$total / $width + 2}]
    set y [expr {$middle_y - $rows * $row_height / 2}]
    set x 0
    foreach inst $insts {
        set cell_width [[$inst getMaster] getWidth]
        if {$x + $cell_width > $width} {
            set x 0
            incr y $row_height
        }
        if {$side eq "west"} {
            $inst setLocation [expr {$face_x - $x - $cell_width}] $y
        } else {
            $inst setLocation [expr {$face_x + $x}] $y
        }
        $inst setPlacementStatus LOCKED
        incr x $cell_width
    }
}

set lane_insts {}
set stack_bottom {}
set stack_top {}
foreach lane [get_cells -filter "ref_name == scd_lane" *] {
    set lane_inst [sta::sta_to_db_inst $lane]
    lappend lane_insts $lane_inst
    set box [$lane_inst getBBox]
    set stack_west [$box xMin]
    set stack_east [$box xMax]
    lappend stack_bottom [$box yMin]
    lappend stack_top [$box yMax]
}
set stack_middle [expr {([tcl::mathfunc::min {*}$stack_bottom] + [tcl::mathfunc::max {*}$stack_top]) / 2}]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set face_gap [expr {round(($macro_halo + 10.0) * $dbu)}]

set bus_nets {}
foreach lane_inst $lane_insts {
    foreach iterm [$lane_inst getITerms] {
        if {[string match "rnd_data*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend bus_nets [$iterm getNet]
        }
    }
}
set bus_nets [lsort -unique $bus_nets]
set mux_cells [dict create]
set select_count [dict create]
foreach net $bus_nets {
    lassign [scd_cone $net back 3] gates flops
    foreach gate $gates {
        dict set mux_cells $gate 1
    }
    foreach flop $flops {
        dict incr select_count $flop
    }
}

set select_flops {}
dict for {flop count} $select_count {
    if {$count == [llength $bus_nets]} {
        lappend select_flops $flop
    }
}

# A gate that also drives logic elsewhere is taken out of the group, and
# a logic gate among them is cloned for the group's loads, also those
# behind the synthesis buffers of its net. The decode of the select flops
# also feeds the round load gates of rnd_valid south of the middle, and
# the repair had buffered it as one chain that ran there and back, 2.5 ns
# from the select flop to the muxes (core-g40b). The data inverters also
# feed the BIST compare. Buffers shared with the round buffer's write data or the BIST
# compare stay out, and a buffer left without a load is removed.
set shared {}
set pruned 1
while {$pruned} {
    set pruned 0
    foreach gate [dict keys $mux_cells] {
        foreach iterm [$gate getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set inst [$load getInst]
                if {[$load isInputSignal] && $inst ni $lane_insts && ![dict exists $mux_cells $inst]
                    && [dict exists $mux_cells $gate]} {
                    dict unset mux_cells $gate
                    lappend shared $gate
                    set pruned 1
                }
            }
        }
    }
}
set block [ord::get_db_block]
foreach gate $shared {
    if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$gate getMaster] getName]]} continue
    set output NULL
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    set inner {}
    set outer 0
    set buffers {}
    set nets [list [$output getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[dict exists $mux_cells $inst]} {
                lappend inner $load
            } elseif {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                incr outer
            }
        }
    }
    if {![llength $inner]} continue
    set name [$gate getName]_bus
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set net [odb::dbNet_create $block ${name}_net]
    [$clone findITerm [[$output getMTerm] getName]] connect $net
    foreach load $inner {
        $load disconnect
        $load connect $net
    }
    foreach buffer [lreverse $buffers] {
        set loads 0
        foreach load [[[$buffer findITerm X] getNet] getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            set dangling [[$buffer findITerm X] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $dangling
        }
    }
    dict set mux_cells $clone 1
}
if {[llength $bus_nets] != 40 || [llength $select_flops] != 2} {
    error "round load muxes: [llength $bus_nets] bus nets, select flops [lmap flop $select_flops {$flop getName}]"
}
set mux_cells [concat $select_flops [dict keys $mux_cells]]
set mux_names [lmap cell $mux_cells {$cell getName}]
scd_place_block $mux_cells [expr {$stack_west - $face_gap}] $stack_middle west
puts "round load muxes: [llength $mux_cells] cells in the load channel, select flops [lmap flop $select_flops {$flop getName}]"

set arbiter_cells [dict create]
set grant_flops [dict create]
foreach lane_inst $lane_insts {
    lassign [scd_cone [[$lane_inst findITerm msk_valid] getNet] forward 8] gates flops
    foreach gate $gates {
        dict set arbiter_cells $gate 1
    }
    foreach flop $flops {
        dict set grant_flops $flop 1
    }
}
set grant_names [lmap flop [dict keys $grant_flops] {$flop getName}]
if {[llength $grant_names] != 6 || [llength [lsearch -all -not -glob $grant_names u_commit/commit_*]]} {
    error "commit arbitration: msk_valid reaches the flops $grant_names"
}
set arbiter_cells [concat [dict keys $grant_flops] [dict keys $arbiter_cells]]
scd_place_block $arbiter_cells [expr {$stack_east + $face_gap}] $stack_middle east
puts "commit arbitration: [llength $arbiter_cells] cells on the spine, flops $grant_names"

# LANE READY GATES
# msk_ready is the grant flop ORed with the lane's disable. Placement put
# lane 3's gate beside the settings registers west of the stack, so the
# grant ran from the spine round the stack and back, 4.7 ns of buffers, and
# reached lane 3 6.33 ns after its reference against a budget of 6.0 ns
# (core-g41). Each lane's gate goes on the spine in front of its msk_ready
# pin, so the grant runs straight down the spine.
set ready_cells {}
foreach lane_inst $lane_insts {
    set pin [$lane_inst findITerm msk_ready]
    set gates {}
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [$driver findITerm CLK] ne "NULL" || [lsearch -exact $arbiter_cells $driver] >= 0} break
        lappend gates $driver
        if {![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 1} break
    }
    if {![llength $gates] || [regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[[lindex $gates end] getMaster] getName]]} {
        error "lane ready gates: no logic gate drives [$lane_inst getName]/msk_ready through single-load buffers"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    scd_place_block $gates [expr {$stack_east + $face_gap}] $pin_y east
    lappend ready_cells {*}$gates
}
puts "lane ready gates: [llength $ready_cells] cells in front of the msk_ready pins"

# SCAN CHAINS
# Chains are stitched once the timing-driven placement has moved the flops.
# Stitched on the first placement (up to core-g24), they were ordered by
# quarters that the flops then left, and a chain passed from one region tree
# to another 50 times without a lockup latch, on long scan nets through the
# lane channels.
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density \
    -pad_left 1 -pad_right 1
foreach inst [concat $idle_registers $mux_cells $arbiter_cells $ready_cells] {
    $inst setPlacementStatus PLACED
}

stitch_scan_chains
puts "scan: [mend_sync_hops] synchronizer hops mended"

# LOCKUP LATCHES
# A lockup latch opens on its launching flop's clock tree. Timing-driven
# placement had pulled two of them 1,100 and 900 um from that flop toward
# the next one (core-g18), and the tree stage then hung them on a leaf of
# another region's tree. Each goes on its launching flop here, and
# legalization puts it beside it.
set moved_latches 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sky130_fd_sc_hd__dlxtn_* [[$inst getMaster] getName]]} continue
    set flop NULL
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set flop [$iterm getInst]
        }
    }
    if {$flop eq "NULL" || [$flop findITerm CLK] eq "NULL"} {
        error "scan lockup latch [$inst getName] is not driven by a flop"
    }
    $inst setLocation {*}[$flop getLocation]
    incr moved_latches
}
puts "scan: $moved_latches lockup latches put on their launching flops"

# SRAM DATA PIN BUFFERS
# The data pins had no buffer of their own, and on core-g13 placement
# repair drove five of the lowest mask-store macro's data pins from buffers
# below it, while its pins face up: the routes ran 876 um round the macro,
# the antenna repair hung up to 68 diodes on each, and sign-off read 235
# diode pins and up to 1.06 ns of slew on them (signoff-core-g13). Each data
# pin now gets a buffer after the timing-driven placement, which stays as
# it was, and the buffer goes in front of its pin with the others below.
set data_buffers 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *] -filter "direction == input"] {
    if {![regexp {/din[0-9]+\[} [get_full_name $pin]]} continue
    set buffer [insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__buf_4 \
                    -buffer_name sram_data_buffer -net_name sram_data_net]
    set_dont_touch [get_nets -of_objects $pin]
    lappend pin_buffers [sta::sta_to_db_pin $pin] [sta::sta_to_db_inst $buffer]
    incr data_buffers
}
puts "SRAM data pin buffers: $data_buffers"

# LANE MASK OUTPUTS
# A lane's outputs are budgeted for a 10 fF load, and global placement left
# some commit chain gates 300 um from the mask pins that drive them, where
# global route then gave slews of several ns. Each gate that a mask pin
# drives is put in front of its pin, just outside the keep-out. The loads of
# msk_valid stay where they are, since they start the commit arbitration.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set moved_loads 0
foreach lane [get_cells -filter "ref_name == scd_lane" *] {
    set lane_inst [sta::sta_to_db_inst $lane]
    set box [$lane_inst getBBox]
    foreach iterm [$lane_inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
        if {![string match "msk_data*" [[$iterm getMTerm] getName]]} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {$inst eq $lane_inst || [[$inst getMaster] isBlock]} continue
            set width [[$inst getMaster] getWidth]
            if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
                set x [expr {[$box xMax] + round(($macro_halo + 1.0) * $dbu)}]
            } else {
                set x [expr {[$box xMin] - round(($macro_halo + 1.0) * $dbu) - $width}]
            }
            $inst setLocation $x $pin_y
            incr moved_loads
        }
    }
}
puts "lane mask outputs: $moved_loads loads put in front of their pins"

# PIN BUFFER PLACEMENT
# Global placement pulls a pin buffer toward its mux, in the narrow strip
# east of the mask store up to 250 um from its pin. Each buffer goes in front
# of its pin, just outside the keep-out, and legalization finishes the job.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set reach [expr {round(($macro_halo + 2.0) * $dbu)}]
foreach {pin buffer} $pin_buffers {
    set box [$pin getBBox]
    set macro [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set faces [dict create \
        west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}] \
        south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}]]
    set face [lindex [lsort -stride 2 -index 1 -integer $faces] 0]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    switch $face {
        west { set x [expr {[$macro xMin] - $reach - $width}] }
        east { set x [expr {[$macro xMax] + $reach}] }
        south { set y [expr {[$macro yMin] - $reach - $height}] }
        north { set y [expr {[$macro yMax] + $reach}] }
    }
    if {$face in {west east}} {
        set y [expr {$y - $height / 2}]
    } else {
        set x [expr {$x - $width / 2}]
    }
    $buffer setLocation $x $y
}

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
# Global route takes detours around the spine's busiest places, so nets
# are repaired here with a margin on the 0.5 ns slew limit, to leave few for
# the repair on the global route's parasitics.
repair_design -slew_margin 30 -cap_margin 20
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

repair_timing -setup

# LEGALIZATION
# Repair buffers on long nets can land over a lane or an SRAM, up to about
# 350 um from the nearest row, so the displacement limit is raised. The
# nets of the cells that it moves that far are long again, and sign-off of
# the routed core found drivers of 1 to 3.5 ns of slew on them
# (signoff-core-g1), so the repair runs once more on the legal placement.
detailed_placement -max_displacement {1000 200}

# LANE LOAD NETS
# The slew repair buffers the 1.5 mm from the round load gates to lane 0's
# rnd_valid with a buf_6 or clkbuf_2 every 50 um, 6 ns in all (core-g35b),
# and the timing repair does not undo it. The buffers between each lane's
# rnd_valid pin and its driving gate are taken out, and a buf_16 goes every
# 300 um along the way, the first beside the gate, which keeps its local
# loads. At ss a buf_16 takes about 0.2 ns with 300 um of wire.
set block [ord::get_db_block]
set load_buffers 0
set load_repeaters 0
set repeater_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set repeater_pitch [expr {round(300.0 * $dbu)}]
foreach lane [get_cells -filter "ref_name == scd_lane" *] {
    set lane_inst [sta::sta_to_db_inst $lane]
    set pin [$lane_inst findITerm rnd_valid]
    set net [$pin getNet]
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {__(buf|clkbuf)_[0-9]+$} [[$driver getMaster] getName]]} break
        set input [[$driver findITerm A] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $driver} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr load_buffers
        set net $input
    }
    lassign [$driver getLocation] from_x from_y
    lassign [$pin getAvgXY] found to_x to_y
    set rise [expr {abs($to_y - $from_y)}]
    set length [expr {$rise + abs($to_x - $from_x)}]
    set count [expr {max(1, int(ceil(double($length) / $repeater_pitch)))}]
    $pin disconnect
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$index * $length / $count}]
        if {$along <= $rise} {
            set x $from_x
            set y [expr {$from_y + ($to_y > $from_y ? $along : -$along)}]
        } else {
            set x [expr {$from_x + ($to_x > $from_x ? $along - $rise : $rise - $along)}]
            set y $to_y
        }
        set name [$lane_inst getName]_rnd_valid_repeater_$index
        set repeater [odb::dbInst_create $block $repeater_master $name]
        set output [odb::dbNet_create $block ${name}_net]
        [$repeater findITerm A] connect $net
        [$repeater findITerm X] connect $output
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        set net $output
        incr load_repeaters
    }
    $pin connect $net
}
puts "lane load nets: $load_buffers buffers replaced by $load_repeaters buf_16 repeaters"

# ROUND BUS NETS
# The slew repair strings weak buffers up the round bus as well, 3.2 ns
# from the muxes to lane 0 on the first placement with the muxes in the
# load channel (core-g40a). The buffers between each mux and the four lane
# pins are taken out, and a buf_16 goes every 300 um up and down the
# channel from the mux. Each pin is fed by the last repeater before its
# height.
set bus_buffers 0
set bus_repeaters 0
for {set bit 0} {$bit < 40} {incr bit} {
    set pins [lmap lane_inst $lane_insts {$lane_inst findITerm "rnd_data\[$bit\]"}]
    foreach pin $pins {
        set net [$pin getNet]
        while {1} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![regexp {__(buf|clkbuf)_[0-9]+$} [[$driver getMaster] getName]]} break
            set input [[$driver findITerm A] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $driver} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr bus_buffers
            set net $input
        }
    }
    set root [[lindex $pins 0] getNet]
    foreach pin $pins {
        if {[$pin getNet] ne $root} {
            error "round bus: rnd_data\[$bit\] reaches the lanes on more than one net"
        }
        $pin disconnect
    }
    set mux NULL
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set mux [$iterm getInst]
        }
    }
    lassign [$mux getLocation] mux_x mux_y
    foreach side {north south} {
        set branch {}
        foreach pin $pins {
            lassign [$pin getAvgXY] found pin_x pin_y
            if {($side eq "north") == ($pin_y > $mux_y)} {
                lappend branch [list $pin [expr {abs($pin_y - $mux_y)}]]
            }
        }
        if {![llength $branch]} continue
        set branch [lsort -integer -index 1 $branch]
        set length [lindex $branch end 1]
        set count [expr {max(1, int(ceil(double($length) / $repeater_pitch)))}]
        set net $root
        set index 0
        foreach entry $branch {
            lassign $entry pin rise
            while {$index < $count && $index * $repeater_pitch <= $rise} {
                set along [expr {$index * $repeater_pitch}]
                set y [expr {$side eq "north" ? $mux_y + $along : $mux_y - $along}]
                set name rnd_data_${bit}_${side}_repeater_$index
                set repeater [odb::dbInst_create $block $repeater_master $name]
                set output [odb::dbNet_create $block ${name}_net]
                [$repeater findITerm A] connect $net
                [$repeater findITerm X] connect $output
                $repeater setLocation $mux_x $y
                $repeater setPlacementStatus PLACED
                set net $output
                incr index
                incr bus_repeaters
            }
            $pin connect $net
        }
    }
}
puts "round bus nets: $bus_buffers buffers replaced by $bus_repeaters buf_16 repeaters"

# ROUND MUX INPUTS
# The data reach the muxes from the round buffer's read registers and the
# ingest register over 100 to 700 um, and the slew repair had buffered
# them with small buffers shared with the BIST compare and the write data,
# 2.9 ns from a read register to its mux (core-g40c). Each input of the
# muxes' group that is driven from outside it, more than 150 um away, gets
# its own buf_16 every 300 um from the driving cell. Buffers left without
# a load are removed.
set input_repeaters 0
set input_nets 0
set visited {}
set near [expr {round(150.0 * $dbu)}]
set group {}
foreach name $mux_names {
    set cell [$block findInst $name]
    if {$cell ne "NULL"} {
        lappend group $cell
    }
}
foreach cell $group {
    if {[$cell findITerm CLK] ne "NULL"} continue
    foreach pin [$cell getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "SIGNAL"} continue
        set net [$pin getNet]
        while {1} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || $driver in $group
                || ![regexp {__(buf|clkbuf)_[0-9]+$} [[$driver getMaster] getName]]} break
            lappend visited $driver
            set net [[$driver findITerm A] getNet]
        }
        if {$driver eq "NULL" || $driver in $group} continue
        lassign [$driver getLocation] from_x from_y
        lassign [$cell getLocation] to_x to_y
        set rise [expr {abs($to_y - $from_y)}]
        set length [expr {$rise + abs($to_x - $from_x)}]
        if {$length <= $near} continue
        set count [expr {max(1, int(ceil(double($length) / $repeater_pitch)))}]
        $pin disconnect
        for {set index 0} {$index < $count} {incr index} {
            set along [expr {$index * $length / $count}]
            if {$along <= $rise} {
                set x $from_x
                set y [expr {$from_y + ($to_y > $from_y ? $along : -$along)}]
            } else {
                set x [expr {$from_x + ($to_x > $from_x ? $along - $rise : $rise - $along)}]
                set y $to_y
            }
            set name [$cell getName]_[[$pin getMTerm] getName]_repeater_$index
            set repeater [odb::dbInst_create $block $repeater_master $name]
            set output [odb::dbNet_create $block ${name}_net]
            [$repeater findITerm A] connect $net
            [$repeater findITerm X] connect $output
            $repeater setLocation $x $y
            $repeater setPlacementStatus PLACED
            set net $output
            incr input_repeaters
        }
        $pin connect $net
        incr input_nets
    }
}
set removed 1
set input_buffers 0
while {$removed} {
    set removed 0
    foreach buffer [lsort -unique $visited] {
        if {[lsearch -exact $visited $buffer] < 0} continue
        set output [[$buffer findITerm X] getNet]
        set loads 0
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        if {!$loads && ![llength [$output getBTerms]]} {
            set visited [lsearch -all -inline -not -exact $visited $buffer]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr input_buffers
            set removed 1
        }
    }
}
puts "round mux inputs: $input_nets inputs on $input_repeaters buf_16 repeaters, $input_buffers buffers removed"

# LANE TEST INPUTS
# Each lane's scan inputs are driven straight from the core's test pins on
# the south edge. The slew repair left lane 0's on a few buf_12 over 2.1 mm,
# and at ff they reached the lane 0.27 ns later than its budget allows
# (core-g39). Where a lane pin lies more than 1,000 um from its test pin,
# the buffers after the port's own buffer are replaced by buf_16 repeaters.
# Lane 3's short paths set the hold margin of the test inputs, so they stay
# as they are. The test inputs' budget binds at ff, where a buf_16 takes
# about 0.05 ns plus 0.5 ns per pF, so its delay hardly grows with the wire
# behind it: with one every 300 um, lane 0's scan inputs spent 1.0 ns in
# eight repeaters and missed the budget by 0.46 ns (core-g41). They get one
# every 600 um, which keeps the slew at ss near 0.2 ns.
set test_buffers 0
set test_repeaters 0
set test_reach [expr {round(1000.0 * $dbu)}]
set test_pitch [expr {round(600.0 * $dbu)}]
foreach lane_inst $lane_insts {
    for {set chain 0} {$chain < 4} {incr chain} {
        set pin [$lane_inst findITerm "scan_in\[$chain\]"]
        set net [$pin getNet]
        set buffers {}
        while {![llength [$net getBTerms]]} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![regexp {__(buf|clkbuf)_[0-9]+$} [[$driver getMaster] getName]]} {
                error "lane test inputs: [$lane_inst getName]/scan_in\[$chain\] is not driven through buffers from a port"
            }
            lappend buffers $driver
            set net [[$driver findITerm A] getNet]
        }
        set port_box [[lindex [$net getBTerms] 0] getBBox]
        set from_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
        set from_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
        lassign [$pin getAvgXY] found to_x to_y
        if {abs($to_x - $from_x) + abs($to_y - $from_y) <= $test_reach} continue
        if {[llength $buffers]} {
            set port_buffer [lindex $buffers end]
            set buffers [lrange $buffers 0 end-1]
            set net [[$port_buffer findITerm X] getNet]
            lassign [$port_buffer getLocation] from_x from_y
        }
        foreach buffer $buffers {
            set output [[$buffer findITerm X] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] ne $buffer} {
                    $iterm disconnect
                    $iterm connect [[$buffer findITerm A] getNet]
                }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr test_buffers
        }
        set rise [expr {abs($to_y - $from_y)}]
        set length [expr {$rise + abs($to_x - $from_x)}]
        set count [expr {max(1, int(ceil(double($length) / $test_pitch)))}]
        $pin disconnect
        for {set index 0} {$index < $count} {incr index} {
            set along [expr {$index * $length / $count}]
            if {$along <= $rise} {
                set x $from_x
                set y [expr {$from_y + ($to_y > $from_y ? $along : -$along)}]
            } else {
                set x [expr {$from_x + ($to_x > $from_x ? $along - $rise : $rise - $along)}]
                set y $to_y
            }
            set name [$lane_inst getName]_scan_in_${chain}_repeater_$index
            set repeater [odb::dbInst_create $block $repeater_master $name]
            set output [odb::dbNet_create $block ${name}_net]
            [$repeater findITerm A] connect $net
            [$repeater findITerm X] connect $output
            $repeater setLocation $x $y
            $repeater setPlacementStatus PLACED
            set net $output
            incr test_repeaters
        }
        $pin connect $net
    }
}
puts "lane test inputs: $test_buffers buffers replaced by $test_repeaters buf_16 repeaters"
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

# SUPPLIES
source flow/common/supplies.tcl
global_connect
scd_check_supplies

write_db $build/4_place.odb
