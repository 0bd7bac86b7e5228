source [file join [file dirname [info script]] ../common/session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
source [file join [file dirname [info script]] ../common/eco_place.tcl]
source [file join [file dirname [info script]] ../common/antenna_round.tcl]

set ::clock_tree_built 1
scd::open_stage {slow fast}
scd::exclude_cells 1
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The routed lane's long nets carry antenna diodes and detours that the
# global route's estimate did not see: sign-off found 100 pins over the slew
# limit at ss. The repair works on the kit's extraction of each corner, as
# sign-off's does.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SCD_SPEF_[string toupper $corner])
}
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max

# Pins, places and masters on every net, to find the nets that the repair
# touches. A cell sized in place keeps its pins' names and place, but not
# their shapes.
proc scd::net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# REPAIR
# The routed lane's wires fill the global router's grid, so the incremental
# route of any net overflows it. By default the router then takes up every
# net whose wires cross an overflowing gcell and routes it afresh, wires
# removed: on lane-g6's route that was 85 nets that the ECO did not touch,
# for 29 that it did, and the detailed route began with 2,305 violations.
# With congestion allowed the touched nets detoured instead (a two-pin clock
# net of 21 fF came to 64 fF, 0.310 ns at ss), so they are routed on
# infinite capacity and the detailed router finds them room.
set before [scd::net_shapes]
set unrouted [scd::unrouted_nets]
set placed [scd::placed_masters]
global_route -start_incremental -allow_congestion -infinite_cap

# CLOCK SLEW
# The tree pins that the extraction puts over 150 ps at ss are counted, and
# the clkbuf_16 nets with a pin over 140 ps are split (clock_split.tcl). On
# lane-g4 a leaf net of four registers read 0.130 ns on the route's
# extraction and 0.155 ns on the final one, its wire rerouted by the ECO's
# detailed route from 185 to 366 um; the 10 ps under the limit are kept for
# such changes.
set clock_misses [scd::clock_slew_misses 0.150]
puts "eco: [llength $clock_misses] tree pins over 0.150 ns at ss"
# A smaller clock buffer over 140 ps, such as a balancing stage (clkbuf_2)
# that drives the next stage across a gap, is sized up one step, as the
# tree stage's mend does (lane-g5: clk_balance_net1172, 0.155 ns).
set larger {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
set sized {}
foreach miss [scd::clock_slew_misses 0.140] {
  set net [get_nets -quiet -of_objects [lindex $miss 2]]
  if {$net eq ""} continue
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  set cell [get_cells -of_objects $drivers]
  set master [get_property $cell ref_name]
  if {[dict exists $larger $master] && [get_full_name $cell] ni $sized} {
    replace_cell $cell [dict get $larger $master]
    lappend sized [get_full_name $cell]
    puts "eco: [get_full_name $cell] sized from $master to [dict get $larger $master]"
  }
}
set whole_nets {}
foreach miss [scd::clock_slew_misses 0.140] {
  set net [get_nets -quiet -of_objects [lindex $miss 2]]
  if {$net ne ""} {
    dict set whole_nets [get_full_name $net] [llength [get_pins -of_objects $net]]
  }
}
set clock_splits [expr {[llength $sized] + [scd::split_clock_nets 0.140]}]

# A clkbuf_16 net that no cut takes under split_load gets an inverter pair
# in place of its driver, as the trunk is built: a clkinv_8 into a
# clkinv_16, which reaches 150 ps at about 128 fF at ss. On lane-g5b such a
# leaf, two registers on one side of the driver, routed 389 um for a 221 um
# spanning tree (clknet_tree_441, 94 fF, 0.170 ns), and its best cut left
# 85 fF. The net must stay under pair_load, and the pair's larger input
# must leave the net above under split_upper_limit.
set pair_load 0.110
set pair_first [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
set pair_second [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set pair_input [get_property [lindex [get_lib_pins */sky130_fd_sc_hd__clkinv_8/A] 0] capacitance]
set pairs 0
# Nets that a cut has changed are left to the final extraction. The nets
# are listed first, since a replaced driver takes its pins with it.
set pair_nets {}
foreach miss [scd::clock_slew_misses 0.140] {
  set net [get_nets -quiet -of_objects [lindex $miss 2]]
  if {$net eq "" || ![dict exists $whole_nets [get_full_name $net]]} continue
  if {[dict get $whole_nets [get_full_name $net]] == [llength [get_pins -of_objects $net]]} {
    dict set pair_nets [get_full_name $net] $net
  }
}
dict for {net_name net} $pair_nets {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  set cell [get_cells -of_objects $drivers]
  if {[get_property $cell ref_name] ne "sky130_fd_sc_hd__clkbuf_16"} continue
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set upper [get_nets -of_objects $input]
  set load [expr {[$net capacitance [sta::find_scene slow] max] * 1e12}]
  set upper_after [expr {[scd::net_worst_slew $upper] + $scd::split_slope * ($pair_input - [scd::pin_cap [sta::sta_to_db_pin $input]])}]
  set note [format "%s: %.1f fF, net above %s to %.3f ns" [get_full_name $net] [expr {$load * 1e3}] \
    [get_full_name $upper] $upper_after]
  if {$load > $pair_load || $upper_after > $scd::split_upper_limit} {
    puts "eco: $note, left"
    continue
  }
  set original [sta::sta_to_db_inst $cell]
  set name clkinv_trunk_leaf_[incr pairs]
  set first [odb::dbInst_create $block $pair_first ${name}_a]
  set second [odb::dbInst_create $block $pair_second ${name}_b]
  set middle [odb::dbNet_create $block clknet_trunk_leaf_${pairs}_mid]
  $middle setSigType CLOCK
  set above [[$original findITerm A] getNet]
  set below [[$original findITerm X] getNet]
  lassign [$original getLocation] x y
  odb::dbInst_destroy $original
  [$first findITerm A] connect $above
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $below
  $first setLocation $x $y
  $second setLocation [expr {$x + [$pair_first getWidth]}] $y
  $first setPlacementStatus PLACED
  $second setPlacementStatus PLACED
  puts "eco: $note, driver replaced by ${name}_a and ${name}_b"
}
incr clock_splits $pairs
puts "eco: $clock_splits clock nets split, sized or paired"

# The ECO's repair chooses its buffers on the route's extraction, and the
# detailed route below gives their nets new wire. On lane-g5 its one buffer,
# a clkbuf_1, came to drive 501 um of rerouted wire (113 fF for 81 fF, and
# 2.07 ns of slew at its load), so the repair here uses no cell of the
# smallest drive.
set_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -verbose

# SHORTS TO THE SUPPLIES
# The route of lane-t8 left one short, a balancing stage's net against VDD
# on met1, which twenty iterations and a new route of the net did not move.
# The smallest cell on such a net moves four rows up, and the legalization
# and the reroute below take it from there. Moved ten sites along its row,
# the cell was legalized back onto its own site.
set drc_report $::env(SCD_BUILD)/reports/[file rootname [file tail $::env(SCD_INPUT)]]_drc.rpt
if {[file exists $drc_report]} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {srcs: net:(\S+) net:(\S+)} $line -> first second]} continue
    foreach name [list $first $second] other [list $second $first] {
      if {$other ni {VDD VSS} || $name in {VDD VSS}} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      set smallest NULL
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
        if {$smallest eq "NULL" || $area < $smallest_area} {
          set smallest $inst
          set smallest_area $area
        }
      }
      if {$smallest eq "NULL"} continue
      lassign [$smallest getLocation] x y
      $smallest setLocation $x [expr {$y + 4 * $row_height}]
      dict unset placed [$smallest getName]
      puts "eco: [$smallest getName] moved off its short to $other on $name"
    }
  }
  close $handle
}

scd::legalize_changed $placed

# Nets whose pins changed, moved or were resized lose their wires and are
# routed again.
set after [scd::net_shapes]
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -infinite_cap
set rerouted [llength [lmap name [scd::unrouted_nets] { if {$name in $unrouted} continue; set name }]]
puts "eco: $rerouted nets routed again"

# ANTENNAS OF THE ROUTE
# The route stage leaves its antennas here, so that their diodes are routed
# with the ECO's own nets.
set stage [file rootname [file tail $::env(SCD_OUTPUT)]]
set reports $::env(SCD_BUILD)/reports
file mkdir $reports
scd::diode_round $reports/${stage}_antennas_in.rpt diode_${stage}_in
puts "eco: [llength [scd::unrouted_nets]] nets without wires after the diode round"

# DETAILED ROUTE
# Read back from the database, the wires of the trunk nets that route at
# twice the spacing (cts.tcl) break that rule at their pins. The router found
# 69 such violations on lane-g6's route as it stood, every one on a trunk
# net, and mended them by routing the trunk and its neighbours again. Nets
# that keep their wires lose the rule for this route and get it back after.
set lifted [scd::lift_rules_of_routed_nets]
set route_args [list -verbose 1 -output_drc $reports/${stage}_drc.rpt \
  -droute_end_iter $::env(SCD_ROUTE_ITERATIONS)]
detailed_route {*}$route_args

# ANTENNAS
# Nets that this route brings over the ratio get diodes of their own, in
# two rounds at most.
for {set round 0} {$round < 2 && [drt::detailed_route_num_drvs] == 0} {incr round} {
  if {![check_antennas]} break
  scd::diode_round $reports/${stage}_antennas_$round.rpt diode_${stage}_$round
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/${stage}_antennas.rpt
scd::restore_rules $lifted

estimate_parasitics -global_routing
scd::stage_report $stage [list \
  [format "drc          %d violations after detailed routing" [drt::detailed_route_num_drvs]] \
  [format "antennas     %d nets over the ratio" [ant::antenna_violation_count]] \
  [format "rerouted     %d nets" $rerouted] \
  [format "clock splits %d nets split or sized" $clock_splits]]

scd::write_stage
