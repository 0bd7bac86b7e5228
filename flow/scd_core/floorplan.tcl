source flow/scd_core/settings.tcl
set build $::env(CORE_BUILD)
read_db $build/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc snap {value pitch {offset 0.0}} {
    return [expr {$offset + $pitch * floor(($value - $offset) / $pitch + 1e-6)}]
}

proc snap_up {value pitch {offset 0.0}} {
    return [expr {$offset + $pitch * ceil(($value - $offset) / $pitch - 1e-6)}]
}

proc instances_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no instance of $master in the netlist"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# DEF names in settings.tcl, odb names here
proc place_block {inst x y orient} {
    $inst setOrient [dict get {N R0 FS MX} $orient]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "%-34s %-34s %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# BLOCKS
set round_buffer [instances_of sky130_sram_2kbyte_1rw1r_32x512_8]
set mask_store [instances_of sky130_sram_1kbyte_1rw1r_32x256_8]
set lanes [instances_of scd_lane]
foreach {name inst} [list round_buffer [lindex $round_buffer 0] mask_store [lindex $mask_store 0] lane [lindex $lanes 0]] {
    set master [$inst getMaster]
    set ${name}_width [expr {[$master getWidth] / double($dbu)}]
    set ${name}_height [expr {[$master getHeight] / double($dbu)}]
}
if {[llength $round_buffer] != [llength $round_buffer_orient] || [llength $mask_store] != [llength $mask_store_orient]
    || [llength $lanes] != [llength $lane_orient]} {
    error "the netlist's SRAMs and lanes do not match the orientation lists in settings.tcl"
}

# OUTLINE
# Width, west to east: ingest strip 110, round buffer 683.10, load channel
# 130, lane, spine 260, mask store 479.78 and its side clearance 20. Height:
# south strip 160 and four lanes with three channels of at most 30 um. The
# round-buffer column (40 + 416.54 + 60 + 416.54 + 40 = 973 um) and the
# mask-store column (40 + 4 x 397.5 + 2 x 80 + 60 + 40 = 1,890 um) fit beside
# the lane stack. The lane's size comes from its LEF. At the planned
# 700 x 470 um lane this gives about 2,300 x 2,150 um with the 10 um margin.
# The mask store's macros block met1 to met4, so every north-south route
# east of the lanes runs in the spine. At 160 um its vertical tracks
# overflowed in global route, and at 220 um with 60 um write channels the
# mouth of the southern write channel still did. With the routed lane
# (791.2 x 535.8 um) a 260 um spine gives about 2,494 x 2,415 um, aspect
# 1.03.
set lane_pitch [expr {[snap [expr {$lane_height + $lane_channel}] 0.68]}]
set lane_gap [expr {$lane_pitch - $lane_height}]
set stack_height [expr {[llength $lanes] * $lane_pitch - $lane_gap}]
set core_width [expr {$ingest_width + $round_buffer_width + $load_channel + $lane_width + $spine_width
                      + $mask_store_width + $side_clearance}]
set core_height [expr {$south_strip + $stack_height}]
set die_width [snap_up [expr {$core_width + 2 * $core_margin}] 0.46]
set die_height [snap_up [expr {$core_height + 2 * $core_margin}] 2.72]
puts [format "die %.2f x %.2f um, aspect %.3f, lane channel %.2f um" $die_width $die_height \
          [expr {max($die_width, $die_height) / min($die_width, $die_height)}] $lane_gap]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set stack_y0 [expr {$core_y0 + $south_strip}]

# LANES
# Origins sit on the met3 track pitch (0.68 um) and the site width, so the
# lanes' own pins stay on track.
set lane_x [snap [expr {$core_x0 + $ingest_width + $round_buffer_width + $load_channel}] 0.46]
set lane_y [snap [expr {$core_y1 - $lane_height}] 0.68]
foreach inst $lanes orient $lane_orient {
    place_block $inst $lane_x $lane_y $orient
    set lane_y [expr {$lane_y - $lane_pitch}]
}

# ROUND BUFFER
# Lower macro N and upper FS, so both read faces meet across the middle
# channel that holds the read capture registers. SRAM top edges sit 0.8 um
# above a multiple of 6.9 um, the offset on which the macro pins routed.
set column_height [expr {2 * $end_channel + 2 * $round_buffer_height + $read_channel}]
set x [snap [expr {$core_x0 + $ingest_width}] 0.46]
set below [expr {$stack_y0 + ($stack_height - $column_height) / 2}]
set channels {}
foreach inst $round_buffer orient $round_buffer_orient gap [list $end_channel $read_channel] {
    set top [snap_up [expr {$below + $gap + $round_buffer_height}] 6.9 0.8]
    set y [expr {$top - $round_buffer_height}]
    place_block $inst $x $y $orient
    lappend channels [list $x $below [expr {$x + $round_buffer_width}] $y]
    set below $top
}
lappend channels [list $x $below [expr {$x + $round_buffer_width}] [expr {$below + $end_channel}]]
set shared_channels [list [lindex $channels 1]]
set syndrome_span [list [lindex $channels 0 1] [lindex $channels end 3]]

# MASK STORE
# Banks from south: FS, N, FS, N. Write faces meet in two shared channels,
# the middle pair's read faces meet in the channel that the cor_ pins leave
# through, and the outer read faces have end channels.
set column_height [expr {2 * $end_channel + 4 * $mask_store_height + 2 * $write_channel + $read_channel}]
set x [snap [expr {$core_x1 - $side_clearance - $mask_store_width}] 0.46]
set below [expr {$stack_y0 + ($stack_height - $column_height) / 2}]
set gaps [list $end_channel $write_channel $read_channel $write_channel]
foreach inst $mask_store orient $mask_store_orient gap $gaps {
    set top [snap_up [expr {$below + $gap + $mask_store_height}] 6.9 0.8]
    set y [expr {$top - $mask_store_height}]
    place_block $inst $x $y $orient
    lappend channels [list $x $below [expr {$x + $mask_store_width}] $y]
    set below $top
}
lappend channels [list $x $below [expr {$x + $mask_store_width}] [expr {$below + $end_channel}]]
set middle [lindex $channels end-2]
set correction_span [list [lindex $middle 1] [lindex $middle 3]]
lappend shared_channels [lindex $channels end-3] [lindex $channels end-1]

# LANE CHANNELS
# Rows across the lane stack are cut over the lanes' width, so the placer
# cannot put the core's cells there: their nets would run north and south
# over the lanes, which leave no tracks on met1 to met4. The two rows at the
# middle of each channel between two lanes stay, under a soft blockage, for
# repeaters only. Without them the nets that cross the stack ran up to 2.4 mm
# unbuffered through the channels and missed the slew limit by up to 1.07 ns
# (signoff-core-g6).
set cut_x0 [to_dbu [expr {$lane_x - $macro_halo}]]
set cut_x1 [to_dbu [expr {$lane_x + $lane_width + $macro_halo}]]
set stack_top [to_dbu [expr {$core_y1 + $macro_halo}]]
set stack_bottom [to_dbu [expr {$lane_y + $lane_pitch - $macro_halo}]]
set channel_middles {}
foreach upper [lrange $lanes 0 end-1] lower [lrange $lanes 1 end] {
    lappend channel_middles [expr {([[$upper getBBox] yMin] + [[$lower getBBox] yMax]) / 2}]
}
set stack_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $stack_bottom || [$box yMin] >= $stack_top} continue
    if {[$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} continue
    lappend stack_rows $row
}
set repeater_rows {}
foreach middle $channel_middles {
    set nearest {}
    foreach row $stack_rows {
        set box [$row getBBox]
        lappend nearest [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}]]
    }
    foreach pair [lrange [lsort -integer -index 1 $nearest] 0 1] {
        lappend repeater_rows [lindex $pair 0]
    }
}
set cut_rows 0
foreach row $stack_rows {
    if {$row in $repeater_rows} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    set count [$row getSiteCount]
    odb::dbRow_destroy $row
    set west [expr {($cut_x0 - $x) / $site_width}]
    if {$west > 0} {
        odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $site_width
    }
    set east_x [expr {$x + $site_width * (($cut_x1 - $x + $site_width - 1) / $site_width)}]
    set east [expr {$count - ($east_x - $x) / $site_width}]
    if {$east > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east $site_width
    }
    incr cut_rows
}
foreach row $repeater_rows {
    set box [$row getBBox]
    create_blockage -soft -region [list [expr {$cut_x0 / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                       [expr {$cut_x1 / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts "lane channels: $cut_rows rows cut over the lane stack, [llength $repeater_rows] kept for repeaters"

# TAPS
# Rows are cut with the keep-out halo around every block, and rows shorter
# than 14 um are dropped because a tap cell would not cover them.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# SRAM CHANNELS
# Left alone, the placer fills the channels between two SRAMs with unrelated
# logic, and global routing then overflows at their mouths. A soft blockage
# covers the middle of each such channel and leaves a band along both faces
# for the capture registers, BIST muxes and pin buffers. The mask store's
# middle read channel holds the cor_ pins and stays open.
foreach channel $shared_channels {
    lassign $channel x0 y0 x1 y1
    create_blockage -soft -region [list $x0 [expr {$y0 + $macro_halo + $face_band}] \
                                       $x1 [expr {$y1 - $macro_halo - $face_band}]]
}

# PINS
# syn_ pins face the ingest strip beside the round buffer, cor_ pins leave
# through the mask store's middle read channel.
set pin_regions [dict create \
    left "left:[join $syndrome_span -]" \
    right "right:[join $correction_span -]" \
    bottom "bottom:*"]
# Placement places the pins again once the cells are placed, from the same
# constraints. The clk pin goes under the channel in front of the lanes'
# clock pins, where the lane trunk runs north. Placed among the other south
# pins it stood 700 um west of there, and the lanes' clock pins came 0.42 ns
# later at ss on the global route of core-g28's placement.
set clock_pin_x [expr {$lane_x - $macro_halo - 10.0}]
set constraints [open $build/pin_constraints.tcl w]
dict for {side patterns} $pin_sides {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            if {[get_full_name $port] ne "clk"} {
                lappend names [get_full_name $port]
            }
        }
    }
    puts $constraints [list set_io_pin_constraint -pin_names $names -region [dict get $pin_regions $side]]
}
puts $constraints [list set_io_pin_constraint -pin_names clk -region bottom:[expr {$clock_pin_x - 5.0}]-[expr {$clock_pin_x + 5.0}]]
close $constraints
source $build/pin_constraints.tcl
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20 -min_distance 0.68

write_db $build/2_floorplan.odb
