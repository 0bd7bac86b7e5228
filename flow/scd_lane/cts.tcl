source [file join [file dirname [info script]] ../common/session.tcl]
source [file join [file dirname [info script]] ../common/scan.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

scd::open_stage {slow fast}
scd::exclude_cells 1
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# CLOCK GATES
# Twelve of the fifteen gates clock registers spread over the whole lane, but
# the placer leaves every gate beside its enable logic at the east face. All
# of them move to the middle of the lane, where the trunk ends. The three
# gates whose registers sit in one corner get a longer first wire, which only
# replaces delay that balancing would add anyway.
set gates {}
foreach inst [$block getInsts] {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    $inst setLocation $middle_x $middle_y
    lappend gates $inst
  }
}
puts "cts: [llength $gates] clock gates moved to the middle"

# TRUNK
# A buffer at the clock pin drives one wire along the middle of the lane to
# the gates. This keeps the pin's load to one buffer and takes the port's
# slow edge off the tree. The free-running registers lie in two clusters, a
# few beside the clock pin and the rest at the east face. Each cluster gets a
# clkbuf_8 where the trunk passes nearest to it, and its own tree from there.
# CTS skips a net that already has one of its own buffers, so it leaves the
# trunk as built here.
set free_sides {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
  lassign [scd::center $inst] x y
  dict lappend free_sides [expr {$x < $middle_x ? "west" : "east"}] [list $pin $x]
}

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_y [expr {double([$pin_box yMin]) / $dbu}]
set root [sta::sta_to_db_inst [insert_buffer -net clk -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
  -location [list [expr {double([$core xMin]) / $dbu}] $trunk_y] \
  -buffer_name clk_root -net_name clk_trunk]]
set trunk [[$root findITerm X] getNet]

set free_roots {}
dict for {side sinks} $free_sides {
  set x [tcl::mathfunc::min $middle_x {*}[lmap sink $sinks { lindex $sink 1 }]]
  lappend free_roots [sta::sta_to_db_inst [insert_buffer -net [$trunk getName] \
    -load_pins [lmap sink $sinks { lindex $sink 0 }] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
    -location [list [expr {double($x) / $dbu}] $trunk_y] \
    -buffer_name clk_free_$side -net_name clk_free_${side}_net]]
}

# The gates get a clkbuf_16 of their own at the trunk's end. Driven straight
# from the trunk, the far gates saw 0.21 ns of slew at tt, over the 150 ps
# that sign-off allows at a clock pin.
set gate_pins [lmap gate $gates { get_pins [$gate getName]/CLK }]
insert_buffer -net [$trunk getName] -load_pins $gate_pins -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
  -location [list [expr {double($middle_x) / $dbu}] [expr {double($middle_y) / $dbu}]] \
  -buffer_name clk_gates -net_name clk_gates_net
detailed_placement

# CLOCK TREE
# Only clkbuf_16 is a tree buffer, so the trunk's clkbuf_16 stops CTS and the
# clkbuf_8 of the free-running registers does not. The tool's own latency
# balancing overshot by 0.2 to 0.3 ns at ss, so the branches are balanced
# below instead. Dummy loads slowed every leaf to the heaviest one; without
# them the tree was 0.1 ns faster and 2,400 um2 smaller. The tree's nets get
# no wider spacing: global routing spent most of its time on the spaced root
# nets and dropped the rule on them anyway.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay -dont_use_dummy_load \
  -apply_ndr none
set_propagated_clock [all_clocks]
report_cts

# LIGHTER LEAVES
# Sign-off allows 150 ps of slew at a clock pin at tt, and the routed lane of
# lane-eco-l40 had 177.87 ps at 159 pins, on leaves whose registers spread
# over a few hundred um. A leaf whose slowest pin passes 0.18 ns at ss, about
# 0.125 ns at tt, is split at the median of its longer side: a twin of its
# buffer, fed from the same net, takes the far half. Every register keeps its
# number of stages, so the split moves no branch in the balancing below.
# Splitting the nets above the leaves too took 438 of the 1,009 tree pins
# under 0.15 ns at ss, but the twins' load added 0.3 ns of insertion, which
# the lane's 2.5 ns share does not have.
set twin_slew 0.18
set twin_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set twins 0
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $twin_master} continue
  set output [[$inst findITerm X] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL"} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
      set loads {}
      break
    }
    lappend loads $iterm
  }
  if {[llength $loads] < 4} continue
  set slowest [tcl::mathfunc::max {*}[lmap iterm $loads {
    get_property [get_pins [[$iterm getInst] getName]/CLK] slew_max_rise }]]
  if {$slowest <= $twin_slew} continue

  set places [lmap iterm $loads { concat $iterm [scd::center [$iterm getInst]] }]
  set xs [lmap place $places { lindex $place 1 }]
  set ys [lmap place $places { lindex $place 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set places [lsort -integer -index $axis $places]
  set far [lrange $places [expr {[llength $places] / 2}] end]

  set name [$inst getName]_twin
  set twin [odb::dbInst_create $block $twin_master $name]
  set twin_net [odb::dbNet_create $block ${name}_net]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $input
  [$twin findITerm X] connect $twin_net
  set x 0
  set y 0
  foreach place $far {
    [lindex $place 0] disconnect
    [lindex $place 0] connect $twin_net
    incr x [lindex $place 1]
    incr y [lindex $place 2]
  }
  $twin setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $twin setPlacementStatus PLACED
  incr twins
}
puts "cts: $twins leaves split"
global_connect
detailed_placement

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
