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
# the lane's share of the insertion (then 2.5 ns) did not have.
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
