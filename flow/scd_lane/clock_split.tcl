source [file join [file dirname [info script]] ../common/tree_geometry.tcl]

# CLOCK NET SPLITS ON THE EXTRACTION
# The routed slew tree of lane-g4 had 18 tree pins over 150 ps at ss, on four
# nets driven by a clkbuf_16: two leaf nets of three and four registers whose
# loads lie in two directions from the driver (82 and 77 fF of wire, 45% of
# it coupling), and two trunk nets of three clkbuf_16 loads in a row (56 and
# 58 fF of wire). The tree stage's twin rule (clock_slew.tcl) splits only nets
# of four loads or more, on the placement estimate. Here, on the kit's
# extraction of the route, a net with a tree pin over the threshold gets a
# twin of its driver on the same input, beside it, which takes one part of
# the loads.
#
# The loads are cut in two along x or along y, at every place; the cut kept
# is the one whose larger part has the least predicted load. A part's load is
# its pin capacitance plus its share of the net's extracted wire: the wire per
# um of the spanning tree of the driver and all loads, times the spanning
# tree of the driver and the part. At ss a clkbuf_16 gives 0.099 ns of slew
# at 41.6 fF and 0.294 ns at 181 fF (the kit's Liberty, rise), 1.40 ps per
# fF, so 150 ps at about 78 fF. A split is kept when the larger part stays
# under split_load (72 fF, about 0.142 ns) and the net above, which takes the
# twin's input pin (7.45 fF, about 10 ps on a clkbuf_16), stays under
# split_upper_limit at its loads. A split that meets neither is reported and
# left; the final extraction counts what remains.
set scd::split_load 0.072
set scd::split_upper_limit 0.140
set scd::split_slope 1.40
set scd::clock_splits 0

proc scd::split_point {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The worst slew at ss over the input pins of a net.
proc scd::net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The best cut of a net's loads: {larger_load loads_kept loads_moved whole_load},
# or {} when the net cannot be cut.
proc scd::best_split {net driver_pin} {
  set scene [sta::find_scene slow]
  set loads {}
  set pin_cap 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cap [scd::pin_cap [sta::sta_to_db_pin $pin]]
    lappend loads [list $pin {*}[scd::split_point $pin] $cap]
    set pin_cap [expr {$pin_cap + $cap}]
  }
  if {[llength $loads] < 2} { return {} }
  set whole [expr {[$net capacitance $scene max] * 1e12}]
  set origin [scd::split_point $driver_pin]
  set span [scd::span [concat [list $origin] [lmap load $loads { lrange $load 1 2 }]]]
  if {$span <= 0} { return {} }
  set per_um [expr {max(0.0, $whole - $pin_cap) / $span}]
  set best {}
  foreach axis {1 2} {
    set sorted [lsort -real -index $axis $loads]
    for {set cut 1} {$cut < [llength $sorted]} {incr cut} {
      set parts [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
      set part_loads [lmap part $parts {
        expr {[::tcl::mathop::+ 0.0 {*}[lmap load $part { lindex $load 3 }]] + $per_um * \
          [scd::span [concat [list $origin] [lmap load $part { lrange $load 1 2 }]]]}
      }]
      set larger [tcl::mathfunc::max {*}$part_loads]
      if {![llength $best] || $larger < [lindex $best 0]} {
        # The part with the driver's own pin nearest stays on the driver.
        set best [list $larger [lmap load [lindex $parts 0] { lindex $load 0 }] \
          [lmap load [lindex $parts 1] { lindex $load 0 }] $whole]
      }
    }
  }
  return $best
}

# Splits the nets with a tree pin over the limit. Returns the number of twins.
proc scd::split_clock_nets {limit} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach miss [scd::clock_slew_misses $limit] {
    set pin [lindex $miss 2]
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict set nets [get_full_name $net] $net
  }
  set twins 0
  dict for {name net} $nets {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      puts "clock split: $name left, [llength $drivers] drivers"
      continue
    }
    set cell [get_cells -of_objects $drivers]
    if {[get_property $cell ref_name] ne "sky130_fd_sc_hd__clkbuf_16"} {
      puts "clock split: $name left, driven by [get_property $cell ref_name]"
      continue
    }
    set split [scd::best_split $net $drivers]
    if {![llength $split]} {
      puts "clock split: $name left, fewer than two loads"
      continue
    }
    lassign $split larger kept moved whole
    set upper [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    set upper_drivers [get_pins -quiet -of_objects $upper -filter "direction == output"]
    set upper_slew [scd::net_worst_slew $upper]
    set input_cap [scd::pin_cap [sta::sta_to_db_pin [get_pins -of_objects $cell -filter "direction == input"]]]
    set upper_after [expr {$upper_slew + $scd::split_slope * $input_cap}]
    set note [format "%s: %d loads, %.1f fF, larger part %.1f fF (%d loads moved), net above %s %.3f to %.3f ns" \
      $name [expr {[llength $kept] + [llength $moved]}] [expr {$whole * 1e3}] [expr {$larger * 1e3}] \
      [llength $moved] [get_full_name $upper] $upper_slew $upper_after]
    if {$larger > $scd::split_load} {
      puts "clock split: $note, left: larger part over [expr {$scd::split_load * 1e3}] fF"
      continue
    }
    if {[llength $upper_drivers] != 1 || $upper_after > $scd::split_upper_limit} {
      puts "clock split: $note, left: the net above would be over [format %.3f $scd::split_upper_limit] ns"
      continue
    }
    set original [sta::sta_to_db_inst $cell]
    set twin_name [$original getName]_split_[incr scd::clock_splits]
    set twin [odb::dbInst_create $block [$original getMaster] $twin_name]
    set twin_net [odb::dbNet_create $block ${twin_name}_net]
    $twin_net setSigType CLOCK
    set rule [[sta::sta_to_db_net $net] getNonDefaultRule]
    if {$rule ne "NULL"} { $twin_net setNonDefaultRule $rule }
    [$twin findITerm A] connect [[$original findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    foreach pin $moved {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation {*}[$original getLocation]
    $twin setPlacementStatus PLACED
    puts "clock split: $note, split by $twin_name"
    incr twins
  }
  return $twins
}
