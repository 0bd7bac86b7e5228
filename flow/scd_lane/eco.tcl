source [file join [file dirname [info script]] ../common/session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]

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

# Pins and places of every net, to find the nets that the repair touches.
proc scd::net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# REPAIR
# Only new and resized cells may move in legalization.
set before [scd::net_shapes]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [$inst getMaster]
  }
}
global_route -start_incremental

# CLOCK SLEW
# The tree pins that the extraction puts over 150 ps at ss are counted only.
set clock_misses [scd::clock_slew_misses 0.150]
puts "eco: [llength $clock_misses] tree pins over 0.150 ns at ss"

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -verbose

# SHORTS TO THE SUPPLIES
# The route of lane-t8 left one short, a balancing stage's net against VDD
# on met1, which twenty iterations and a new route of the net did not move.
# The smallest cell on such a net moves four rows up, and the legalization
# and the reroute below take it from there. Moved ten sites along its row,
# the cell was legalized back onto its own site.
set drc_report $::env(SCD_BUILD)/reports/6_2_route_drc.rpt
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

set locked {}
dict for {name master} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getMaster] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again.
set after [scd::net_shapes]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental

# DETAILED ROUTE
set reports $::env(SCD_BUILD)/reports
file mkdir $reports
set route_args [list -verbose 1 -output_drc $reports/6_3_eco_drc.rpt \
  -droute_end_iter $::env(SCD_ROUTE_ITERATIONS)]
detailed_route {*}$route_args

# ANTENNAS
for {set round 0} {$round < 2 && [drt::detailed_route_num_drvs] == 0} {incr round} {
  if {![check_antennas]} break
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/6_3_eco_antennas.rpt

estimate_parasitics -global_routing
scd::stage_report 6_3_eco [list \
  [format "drc          %d violations after detailed routing" [drt::detailed_route_num_drvs]] \
  [format "antennas     %d nets over the ratio" [ant::antenna_violation_count]] \
  [format "rerouted     %d nets" $rerouted]]

scd::write_stage
