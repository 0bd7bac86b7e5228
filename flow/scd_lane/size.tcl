source [file join [file dirname [info script]] ../common/session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] ../common/eco_place.tcl]
source [file join [file dirname [info script]] ../common/antenna_round.tcl]

set ::clock_tree_built 1
scd::open_stage {slow fast}
scd::exclude_cells 1
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(SCD_SPEF_[string toupper $corner])
}

# DRIVERS OVER THEIR LIMITS
# A repair buffer of the second ECO round on lane-g6 came to drive 287 fF
# (a clkbuf_2, 181 fF at most, 2.38 ns at its farthest load), because the
# round's detailed route gave its new net a long detour. A buffer that
# drives a pin over its slew or capacitance limit on this extraction is
# replaced by the smallest buf_N whose limit is 1.5 times its load, and only
# its two nets are routed again. Other drivers are reported and left.
sta::with_output_to_variable checks {report_check_types -max_slew -max_capacitance -violators}
set pins {}
foreach line [split $checks "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
    lappend pins $name
  }
}
if {![llength $pins] && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  error "size: report_check_types shows violations that were not read:\n$checks"
}
puts $checks

# Output capacitance limits at ss in the kit's Liberty, pF.
set sizes {buf_4 0.353 buf_6 0.495 buf_8 5.0 buf_12 5.0 buf_16 5.0}
set placed [scd::placed_masters]
set unrouted [scd::unrouted_nets]

# The routed lane fills the global router's grid, so the resized cells' nets
# are routed on infinite capacity, as in eco.tcl, and no other net loses its
# wires.
global_route -start_incremental -allow_congestion -infinite_cap

set resized {}
set nets {}
foreach name [lsort -unique $pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[get_full_name $cell] in $resized} continue
  if {![regexp {__(clk)?buf_[0-9]+$} $master] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    puts "size: [get_full_name $net] left, driven by $master"
    continue
  }
  set load [expr {[$net capacitance [sta::find_scene slow] max] * 1e12}]
  set choice {}
  foreach {size limit} $sizes {
    if {$limit >= 1.5 * $load} {
      set choice sky130_fd_sc_hd__$size
      break
    }
  }
  if {$choice eq "" || $choice eq $master} {
    puts "size: [get_full_name $net] left, $master at [format %.1f [expr {$load * 1e3}]] fF"
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  lappend nets [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
  replace_cell $cell $choice
  lappend resized [get_full_name $cell]
  puts "size: [get_full_name $cell] from $master to $choice for [format %.1f [expr {$load * 1e3}]] fF"
}

# Only the resized cells may move in legalization.
scd::legalize_changed $placed

foreach net [lsort -unique $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -infinite_cap
set rerouted [llength [lmap name [scd::unrouted_nets] { if {$name in $unrouted} continue; set name }]]
puts "size: $rerouted nets routed again"

# ANTENNAS OF THE ECO
# Nets that the ECO rounds leave over the ratio get their diodes here, routed
# with the resized cells' nets. lane-g8 kept one after the second round's
# two diode rounds.
set stage [file rootname [file tail $::env(SCD_OUTPUT)]]
set reports $::env(SCD_BUILD)/reports
file mkdir $reports
scd::diode_round $reports/${stage}_antennas_in.rpt diode_${stage}

# DETAILED ROUTE
# Nets that keep their wires lose their spacing rule for the route, as in
# eco.tcl.
set lifted [scd::lift_rules_of_routed_nets]
detailed_route -verbose 1 -output_drc $reports/${stage}_drc.rpt -droute_end_iter $::env(SCD_ROUTE_ITERATIONS)
scd::restore_rules $lifted
check_antennas -report_file $reports/${stage}_antennas.rpt

estimate_parasitics -global_routing
scd::stage_report $stage [list \
  [format "drc          %d violations after detailed routing" [drt::detailed_route_num_drvs]] \
  [format "antennas     %d nets over the ratio" [ant::antenna_violation_count]] \
  [format "resized      %d drivers" [llength $resized]] \
  [format "rerouted     %d nets" $rerouted]]

scd::write_stage
