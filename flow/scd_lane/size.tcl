source [file join [file dirname [info script]] ../common/session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] ../common/eco_place.tcl]
source [file join [file dirname [info script]] ../common/antenna_round.tcl]

# GATES OVER THE RATIO
# A diode joins its net where the router finds room, which need not be the
# wire piece on the gate over the ratio: lane-g8's u_grow/_05715_/D read
# 586.92 against 400 with no diode, and 492.36 with one and with two. Such
# a gate takes the largest size of its cell, whose input gate area is larger
# (an or4_4 has twice the or4_1's), and the ratio falls in proportion.
# Returns the resized instances.
proc scd::upsize_antenna_gates {report} {
  check_antennas -report_file $report
  set pins {}
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line]} {
      dict set pins $pin 1
    }
  }
  close $file

  set block [ord::get_db_block]
  set resized {}
  foreach name [dict keys $pins] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $name]]
    }
    if {$iterm eq "NULL"} {
      error "antenna sizing: the antenna report names $name, which is not a pin of the block"
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} {
      puts "antenna sizing: [$inst getName] ($master) has no sizes"
      continue
    }
    set best $size
    foreach library [[ord::get_db] getLibs] {
      foreach candidate [$library getMasters] {
        if {[regexp "^[string map {. \\.} $family](\[0-9\]+)\$" [$candidate getName] -> other] && $other > $best} {
          set best $other
        }
      }
    }
    if {$best == $size} {
      puts "antenna sizing: [$inst getName] is already $master"
      continue
    }
    replace_cell [get_cells [$inst getName]] $family$best
    puts "antenna sizing: [$inst getName] from $master to $family$best for $name"
    lappend resized $inst
  }
  return $resized
}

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

# CLOCK GATES OVER THE TREE'S SLEW LIMIT
# The tree's mend (clock_slew.tcl) cannot size a clock gate past sdlclkp_4
# nor twin it, so a gate's net stays over the limit where the tree hangs
# several clkbuf_16 on it: lane-g8's u_defect_gate/u_cell_region2 drove
# clkbuf_tree_271 and its two twins (28 fF) at 0.166 ns at ss, over the
# 0.150 ns of the project's clock tree check. Each clkbuf_16 load of a gate
# net over gate_limit is sized down to clkbuf_8, whose input is half as
# large, where the pins of its own net then stay under gate_limit; otherwise
# it goes back. Only these cells move, and their two nets are routed again.
set gate_limit 0.140
set gate_loads {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *] {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set slew [get_property $output slew_max]
  if {$slew <= $gate_limit} continue
  set net [get_nets -of_objects $output]
  set sized 0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property $cell ref_name] ne "sky130_fd_sc_hd__clkbuf_16"} continue
    replace_cell $cell sky130_fd_sc_hd__clkbuf_8
    set below [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set worst 0
    foreach pin [get_pins -of_objects $below] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $gate_limit} {
      replace_cell $cell sky130_fd_sc_hd__clkbuf_16
      puts [format "size: %s kept as clkbuf_16, its net would reach %.3f ns" [get_full_name $cell] $worst]
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    lappend nets [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
    lappend gate_loads [get_full_name $cell]
    incr sized
    puts [format "size: %s from clkbuf_16 to clkbuf_8, its net at %.3f ns" [get_full_name $cell] $worst]
  }
  puts [format "size: clock gate %s drove %s at %.3f ns, %d loads sized down, now %.3f ns" \
    [get_full_name $gate] [get_full_name $net] $slew $sized [get_property $output slew_max]]
}
set resized [concat $resized $gate_loads]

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
set route_args [list -verbose 1 -output_drc $reports/${stage}_drc.rpt -droute_end_iter $::env(SCD_ROUTE_ITERATIONS)]
detailed_route {*}$route_args

scd::restore_rules $lifted

# GATES OVER THE RATIO
# A gate whose own wire piece stays over the ratio after its diode takes the
# largest size of its cell; only it moves, and only its nets are routed
# again.
if {[drt::detailed_route_num_drvs] == 0 && [check_antennas]} {
  set placed [scd::placed_masters]
  global_route -start_incremental -allow_congestion -infinite_cap
  set upsized [scd::upsize_antenna_gates $reports/${stage}_antennas_gates.rpt]
  scd::legalize_changed $placed
  foreach inst $upsized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -allow_congestion -infinite_cap
  set lifted [scd::lift_rules_of_routed_nets]
  detailed_route {*}$route_args
  scd::restore_rules $lifted
}
check_antennas -report_file $reports/${stage}_antennas.rpt

estimate_parasitics -global_routing
scd::stage_report $stage [list \
  [format "drc          %d violations after detailed routing" [drt::detailed_route_num_drvs]] \
  [format "antennas     %d nets over the ratio" [ant::antenna_violation_count]] \
  [format "resized      %d drivers" [llength $resized]] \
  [format "rerouted     %d nets" $rerouted]]

scd::write_stage
