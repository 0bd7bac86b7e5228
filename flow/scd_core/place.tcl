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

# SCAN CHAINS
# Chains are stitched once the timing-driven placement has moved the flops.
# Stitched on the first placement (up to core-g24), they were ordered by
# quarters that the flops then left, and a chain passed from one region tree
# to another 50 times without a lockup latch, on long scan nets through the
# lane channels.
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density \
    -pad_left 1 -pad_right 1
foreach register $idle_registers {
    $register setPlacementStatus PLACED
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
