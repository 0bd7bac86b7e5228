source [file join [file dirname [info script]] ../common/session.tcl]
source [file join [file dirname [info script]] ../common/scan.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]

scd::open_stage {slow fast}
scd::exclude_cells 1
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# TREE
# The tool's tree (tool_tree.tcl) is the lane's tree. The slew tree
# (slew_tree.tcl, LANE_TREE=slew) is built for 150 ps of slew at ss at
# every tree pin and is not yet signed off.
set tree_script [dict get {tool tool_tree.tcl slew slew_tree.tcl} $::env(SCD_LANE_TREE)]
source [file join [file dirname [info script]] $tree_script]

# BALANCING
# Each gate and each buffer of free-running registers heads one branch. Every
# branch is brought to the latest one at ss by clkbuf_2 stages in front of its
# head, about 0.2 ns each, until it lies within half a stage. The target stays
# that of the unpadded tree, because a stage that overshoots would otherwise
# raise it round after round. A branch that ends up late loses a stage.
proc scd::clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend sinks [get_pins [$inst getName]/CLK]
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[scd::clock_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

proc scd::branch_middles {branches} {
  detailed_placement
  estimate_parasitics -placement
  set middles {}
  dict for {name branch} $branches {
    set arrivals [lmap pin [lindex $branch 1] { get_property $pin arrival_max_rise }]
    dict set middles $name [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
  }
  return $middles
}

# Takes out the stage next to a branch head and joins the head to its input.
proc scd::remove_stage {stage} {
  set name [$stage getName]
  set input [get_nets -of_objects [get_pins $name/A]]
  set output [get_nets -of_objects [get_pins $name/X]]
  foreach pin [get_pins -of_objects $output -filter "direction == input"] {
    disconnect_pin $output $pin
    connect_pin $input $pin
  }
  delete_instance [get_cells $name]
  delete_net $output
}

set branches {}
foreach head [concat $gates $free_roots] {
  set input [expr {[$head findITerm CLK] ne "NULL" ? "CLK" : "A"}]
  set output [expr {[$head findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
  set head_pin [get_pins [$head getName]/$input]
  dict set branches [$head getName] [list $head_pin \
    [scd::clock_sinks [[$head findITerm $output] getNet]] {}]
}

set stage_cell sky130_fd_sc_hd__clkbuf_2
set half_stage 0.1
set middles [scd::branch_middles $branches]
set target [tcl::mathfunc::max {*}[dict values $middles]]
for {set round 0} {$round < 12} {incr round} {
  set changed 0
  set late {}
  dict for {name branch} $branches {
    lassign $branch head_pin sinks stages
    set gap [expr {$target - [dict get $middles $name]}]
    if {$gap > $half_stage} {
      lassign [[$block findInst $name] getLocation] x y
      # A Verilog netlist cannot hold an instance and a net of one name.
      set stage [sta::sta_to_db_inst [insert_buffer -load_pins $head_pin -buffer_cell $stage_cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clk_balance -net_name clk_balance_net]]
      dict set branches $name [list $head_pin $sinks [linsert $stages 0 $stage]]
      incr changed
    } elseif {$gap < -$half_stage && [llength $stages]} {
      lappend late $name
    }
  }

  # A removal leaves the estimator unfit for insert_buffer (EST-0104) until
  # the parasitics are estimated again, so removals come last in a round.
  foreach name $late {
    lassign [dict get $branches $name] head_pin sinks stages
    scd::remove_stage [lindex $stages 0]
    dict set branches $name [list $head_pin $sinks [lrange $stages 1 end]]
    incr changed
  }
  set middles [scd::branch_middles $branches]
  puts [format "cts: balancing round %d, %d stages changed, branches %.3f to %.3f ns for %.3f" \
    $round $changed [tcl::mathfunc::min {*}[dict values $middles]] \
    [tcl::mathfunc::max {*}[dict values $middles]] $target]
  if {!$changed} break
}

# A balancing stage (clkbuf_2) driving its gate 48 um away read 0.153 ns on
# the slew tree's global route, so there the stages and the nets that their
# load pushed over are mended once more.
if {$::env(SCD_LANE_TREE) eq "slew"} {
  scd::mend_clock_slew_rounds 0.125 b 3 scd::estimate_again
}

# CLOCK WIRE SPACING
# On the route of lane-t8 the slew tree's trunk nets of two to four loads
# over 200 um came out at up to 1.25 times the estimate (clknet_tree_497,
# 94 fF for 75, 0.170 ns at ss), and about 40% of their wire capacitance was
# coupling to neighbouring wires. The trunk's nets, the root's and those of
# the pairs' clkinv_16, route at twice the spacing where their farthest load
# is over 150 um from the driver. With the rule on every net that feeds only
# buffers and gates (157 nets) the global router needed 47 extra iterations
# and its repair did not end in 20 minutes.
if {$::env(SCD_LANE_TREE) eq "slew"} {
  create_ndr -name clock_spacing -spacing {*2}
  set spacing [$block findNonDefaultRule clock_spacing]
  set spaced 0
  foreach net [concat [list $trunk] $trunk_nets] {
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![llength $loads]} continue
    lassign [scd::center $driver] x y
    set far 0
    foreach load $loads {
      lassign [scd::center $load] load_x load_y
      set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$far > 150 * $dbu} {
      $net setNonDefaultRule $spacing
      incr spaced
    }
  }
  puts "cts: $spaced clock nets routed at twice the spacing"
}

estimate_parasitics -placement
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
scd::read_constraints
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -hold_margin 0.05 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_skew -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
scd::stage_report 5_cts

scd::write_stage
