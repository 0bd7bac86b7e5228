source [file join [file dirname [info script]] ../common/tree_geometry.tcl]

# CLOCK GATES
set gates {}
foreach inst [$block getInsts] {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
puts "cts: [llength $gates] clock gates"

# GATE CLONES
# The placer leaves every gate beside its enable logic at the east face,
# while twelve of the fifteen gates clock registers spread over the whole
# lane. Each gate gets one copy for every eighth of the lane (four columns,
# two rows) that holds its registers, placed amid them, on the gate's clock,
# enable and test enable, so that no gated net spans more than an eighth.
# With one gate for all its registers, a tree that meets 150 ps of slew at
# ss needed up to four levels below the gate and came 0.5 to 0.9 ns later.
set columns 4
set rows 2
proc scd::region {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set column [expr {min($::columns - 1, ($x - [$core xMin]) * $::columns / [$core dx])}]
  set row [expr {min($::rows - 1, ($y - [$core yMin]) * $::rows / [$core dy])}]
  return [expr {$row * $::columns + $column}]
}
set clones {}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set by_region [dict create]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [scd::center [$iterm getInst]] x y
    dict lappend by_region [scd::region $x $y] [list $iterm $x $y]
  }
  set first 1
  dict for {region sinks} $by_region {
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ 0 {*}[lmap sink $sinks { lindex $sink 1 }]]] / [llength $sinks])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ 0 {*}[lmap sink $sinks { lindex $sink 2 }]]] / [llength $sinks])}]
    if {$first} {
      set cell $gate
      set first 0
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] [$gate getName]_region$region]
      foreach pin {CLK GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$output getName]_region$region]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      foreach sink $sinks {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      lappend clones $cell
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}
set gates [concat $gates $clones]
puts "cts: [llength $clones] gate clones"

# SLEW TREE
# Every buffer of the tree is a clkbuf_16 whose load, pins and a spanning
# tree of its wire, stays under the budget, and whose farthest load lies
# within the wire limit. At ss a clkbuf_16 gives 0.10 ns of slew at 42 fF and
# 0.29 ns at 181 fF, so about 0.14 ns at 70 fF. The wire itself adds little,
# 250 um of met3 being about 60 ohm.
set wire_cap [expr {[lindex [dict get $scd::wire_rc scd_lane slow clock] 1] * 1e-3}]
set load_budget 0.075
set wire_limit 250.0
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set buffer_count 0

# A sink is {iterm x y cap}, in um and pF.
proc scd::sink {iterm} {
  lassign [scd::center [$iterm getInst]] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [scd::pin_cap $iterm]]
}

# Whether a driver at {x y} can take the sinks. Buffers placed close
# together are pushed apart by legalization, so each clkbuf_16 load counts
# 10 um of wire on top of the spanning tree.
proc scd::fits {sinks x y} {
  set cap 0.0
  set points [list [list $x $y]]
  foreach sink $sinks {
    lassign $sink iterm sx sy sink_cap
    if {abs($sx - $x) + abs($sy - $y) > $::wire_limit} { return 0 }
    set cap [expr {$cap + $sink_cap}]
    lappend points [list $sx $sy]
  }
  if {$cap > $::load_budget} { return 0 }
  set spread 0.0
  foreach sink $sinks {
    if {[lindex $sink 3] > 0.005} { set spread [expr {$spread + 10.0}] }
  }
  return [expr {$cap + $::wire_cap * ([scd::span $points] + $spread) <= $::load_budget}]
}

# Halves a set of sinks at the median of its longer side until every part
# fits a driver at its centroid.
proc scd::groups {sinks} {
  if {[llength $sinks] == 1 || [scd::fits $sinks {*}[scd::centroid $sinks]]} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -real -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [scd::groups [lrange $sinks 0 [expr {$half - 1}]]] [scd::groups [lrange $sinks $half end]]]
}

proc scd::add_buffer {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name clkbuf_tree_[incr ::buffer_count]
  set inst [odb::dbInst_create $block $::buffer_master $name]
  set net [odb::dbNet_create $block clknet_tree_$::buffer_count]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x * $dbu) - [$::buffer_master getWidth] / 2}] \
    [expr {round($y * $dbu) - [$::buffer_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc scd::move_sinks {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Builds levels of buffers under the net of a driver at {x y} until the
# driver can take the top level. Every sink gets the same number of levels.
# Each new buffer goes to the point nearest the driver, in tenths of the way
# from its group's centroid, from which it still takes its group.
proc scd::slew_tree {sinks x y net} {
  set levels 0
  while {![scd::fits $sinks $x $y]} {
    set parents {}
    foreach group [scd::groups $sinks] {
      lassign [scd::centroid $group] gx gy
      foreach share {1.0 0.9 0.8 0.7 0.6 0.5 0.4 0.3 0.2 0.1} {
        set tx [expr {$gx + $share * ($x - $gx)}]
        set ty [expr {$gy + $share * ($y - $gy)}]
        if {[scd::fits $group $tx $ty]} {
          set gx $tx
          set gy $ty
          break
        }
      }
      set buffer [scd::add_buffer $gx $gy]
      scd::move_sinks $group [[$buffer findITerm X] getNet]
      lappend parents [list [$buffer findITerm A] $gx $gy [scd::pin_cap [$buffer findITerm A]]]
    }
    set sinks $parents
    incr levels
    if {$levels > 12} { error "slew tree does not converge" }
  }
  scd::move_sinks $sinks $net
  return $levels
}

# TRUNK PAIRS
# The ungated trunk is built of inverter pairs, a clkinv_8 into a clkinv_16
# beside it. At ss the clkinv_16 reaches 150 ps at about 128 fF (0.087 ns at
# 49 fF and 0.231 ns at 229 fF, rise, the kit's Liberty), a clkbuf_16 at
# about 78 fF. On lane-g4's route the trunk nets of clkbuf_16 came out at
# 0.146 to 0.152 ns at ss, at 79 to 82 fF for their 75 fF budget, although
# they route at twice the spacing. A pair's input, the clkinv_8, is 20.4 fF.
# A trunk net's budget is trunk_budget, its wire trunk_wire_limit; the net
# of the clock root, a clkbuf_16, keeps the buffers' budget.
set trunk_budget 0.100
set trunk_wire_limit 400.0
set pair_first [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
set pair_second [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set pair_count 0
set trunk_nets {}

# A pair centred on {x y}; returns its clkinv_8 and its output net.
proc scd::add_pair {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name clkinv_trunk_[incr ::pair_count]
  set first [odb::dbInst_create $block $::pair_first ${name}_a]
  set second [odb::dbInst_create $block $::pair_second ${name}_b]
  set middle [odb::dbNet_create $block clknet_trunk_${::pair_count}_mid]
  set output [odb::dbNet_create $block clknet_trunk_$::pair_count]
  $middle setSigType CLOCK
  $output setSigType CLOCK
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $output
  set width [expr {[$::pair_first getWidth] + [$::pair_second getWidth]}]
  set left [expr {round($x * $dbu) - $width / 2}]
  set bottom [expr {round($y * $dbu) - [$::pair_first getHeight] / 2}]
  $first setLocation $left $bottom
  $second setLocation [expr {$left + [$::pair_first getWidth]}] $bottom
  $first setPlacementStatus PLACED
  $second setPlacementStatus PLACED
  lappend ::trunk_nets $output
  return [list $first $output]
}

# Moves the pending sinks below a new pair at {x y}; returns the pair's
# input as the one pending sink.
proc scd::trunk_stage {pending x y} {
  lassign [scd::add_pair $x $y] first output
  scd::move_sinks $pending $output
  incr ::trunk_buffers
  set input [$first findITerm A]
  return [list [list $input $x $y [scd::pin_cap $input]]]
}

# Rectilinear Steiner arborescence from the driver at {x y}: the pair whose
# meeting point lies farthest from the driver merges first, so every path
# from the driver is a shortest one. Pairs then go in bottom up wherever
# the load below a point reaches the budget or its wire the wire limit.
proc scd::trunk_tree {sinks x y net} {
  set ::trunk_nodes {}
  set active {}
  foreach sink $sinks {
    lassign $sink iterm sx sy cap
    set id [llength $::trunk_nodes]
    lappend ::trunk_nodes [list $sx $sy {} $sink]
    lappend active $id
  }
  while {[llength $active] > 1} {
    set best -1
    for {set i 0} {$i < [llength $active]} {incr i} {
      lassign [lindex $::trunk_nodes [lindex $active $i]] xi yi
      for {set j [expr {$i + 1}]} {$j < [llength $active]} {incr j} {
        lassign [lindex $::trunk_nodes [lindex $active $j]] xj yj
        set mx [scd::meet $xi $xj $x]
        set my [scd::meet $yi $yj $y]
        set reach [expr {abs($mx - $x) + abs($my - $y)}]
        if {$reach > $best} {
          set best $reach
          set pair [list $i $j $mx $my]
        }
      }
    }
    lassign $pair i j mx my
    set id [llength $::trunk_nodes]
    lappend ::trunk_nodes [list $mx $my [list [lindex $active $i] [lindex $active $j]] {}]
    set active [lreplace $active $j $j]
    set active [lreplace $active $i $i]
    lappend active $id
  }
  set ::trunk_buffers 0
  set top [scd::trunk_buffering [lindex $active 0]]
  lassign [scd::trunk_edge $top [list $x $y] $::load_budget $::wire_limit] cap path pending
  scd::move_sinks $pending $net
  return $::trunk_buffers
}

# Carries a branch {cap path pending x y} up its edge to the point {x y},
# with a pair wherever the budget runs out on the way.
proc scd::trunk_edge {branch point {budget {}} {limit {}}} {
  if {$budget eq ""} { set budget $::trunk_budget }
  if {$limit eq ""} { set limit $::trunk_wire_limit }
  lassign $branch cap path pending bx by
  set left [expr {abs([lindex $point 0] - $bx) + abs([lindex $point 1] - $by)}]
  set here [list $bx $by]
  while {$cap + $::wire_cap * $left > $budget || $path + $left > $limit} {
    set step [expr {min(($budget - $cap) / $::wire_cap, $limit - $path)}]
    set step [expr {max(0.0, min($step, $left))}]
    set here [scd::along $here $point $step]
    set pending [scd::trunk_stage $pending {*}$here]
    set cap [lindex $pending 0 3]
    set path 0.0
    set left [expr {$left - $step}]
  }
  return [list [expr {$cap + $::wire_cap * $left}] [expr {$path + $left}] $pending {*}$point]
}

proc scd::trunk_buffering {id} {
  lassign [lindex $::trunk_nodes $id] x y children sink
  if {![llength $children]} {
    return [list [lindex $sink 3] 0.0 [list $sink] $x $y]
  }
  set branches [lmap child $children { scd::trunk_edge [scd::trunk_buffering $child] [list $x $y] }]
  while {1} {
    set cap 0.0
    set path 0.0
    foreach branch $branches {
      set cap [expr {$cap + [lindex $branch 0]}]
      set path [expr {max($path, [lindex $branch 1])}]
    }
    if {$cap <= $::trunk_budget && $path <= $::trunk_wire_limit} break
    set branches [lsort -real -decreasing -index 0 $branches]
    set branch [lindex $branches 0]
    if {[llength [lindex $branch 2]] == 1 && [lindex $branch 1] == 0.0} { error "trunk branch cannot be buffered" }
    set input [lindex [scd::trunk_stage [lindex $branch 2] $x $y] 0]
    lset branches 0 [list [lindex $input 3] 0.0 [list $input] $x $y]
  }
  return [list $cap $path [concat {*}[lmap branch $branches { lindex $branch 2 }]] $x $y]
}

# GATED TREES
# Each gate drives one clkbuf_16 beside it, and that buffer the tree of the
# gate's registers.
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    scd::sink $iterm
  }]
  lassign [$gate getLocation] gate_x gate_y
  set x [expr {double($gate_x + [[$gate getMaster] getWidth]) / $dbu + 4.6}]
  set y [expr {double($gate_y) / $dbu + 1.36}]
  set head [scd::add_buffer $x $y]
  [$head findITerm A] connect $output
  set levels [scd::slew_tree $sinks $x $y [[$head findITerm X] getNet]]
  puts "cts: [$gate getName] [llength $sinks] registers, $levels levels below its buffer"
}

# FREE-RUNNING TREES
# The registers on the ungated clock get one branch head for each region that
# holds them, at their centroid.
set free_regions {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} continue
  lassign [scd::center [$iterm getInst]] x y
  dict lappend free_regions [scd::region $x $y] [scd::sink $iterm]
}
set free_roots {}
dict for {region free_sinks} $free_regions {
  lassign [scd::centroid $free_sinks] x y
  set free_head [scd::add_buffer $x $y]
  [$free_head findITerm A] connect [$block findNet clk]
  set levels [scd::slew_tree $free_sinks $x $y [[$free_head findITerm X] getNet]]
  puts "cts: [llength $free_sinks] free-running registers in region $region, $levels levels below their buffer"
  lappend free_roots $free_head
}

# UNGATED TREE
# A root at the clock pin takes the port's slow edge off the tree, and
# the gates and the free-running head hang below it.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {double([$core xMin]) / $dbu}]
set root_y [expr {double([$pin_box yMin]) / $dbu}]
set root [sta::sta_to_db_inst [insert_buffer -net clk -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
  -location [list $root_x $root_y] -buffer_name clk_root -net_name clk_trunk]]
set trunk [[$root findITerm X] getNet]
set sinks [lmap iterm [$trunk getITerms] {
  if {![$iterm isInputSignal]} continue
  scd::sink $iterm
}]
set groups [scd::groups $sinks]
set parents {}
foreach group $groups {
  lassign [scd::centroid $group] gx gy
  set buffer [scd::add_buffer $gx $gy]
  scd::move_sinks $group [[$buffer findITerm X] getNet]
  lappend parents [list [$buffer findITerm A] $gx $gy [scd::pin_cap [$buffer findITerm A]]]
}
set buffers [scd::trunk_tree $parents $root_x $root_y $trunk]
puts "cts: [llength $sinks] ungated loads in [llength $groups] groups, $buffers trunk pairs"
puts "cts: $buffer_count tree buffers below the root"
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ROUTED SLEW
# Routed, the tree's nets came out up to 1.5 times heavier than the
# placement estimate, and 32 of them over 150 ps. Mending them after global
# routing stopped the estimator (EST-0104), so nets over 0.125 ns on the
# estimate are split here, ahead of the balancing. A lower threshold loaded
# the clock gates' own outputs over the limit. The branch heads of the free-running registers
# are kept whole, since the balancing pads only in front of them.
proc scd::estimate_again {} {
  global_connect
  estimate_parasitics -placement
}
set scd::clock_keep [lmap head $free_roots { $head getName }]
scd::mend_clock_slew_rounds 0.125 c 6 scd::estimate_again
