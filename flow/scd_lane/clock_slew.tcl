# CLOCK SLEW REPAIR
# A clkbuf_16 whose net is over the limit gets a twin beside it on the same
# input, which takes one part of the loads: the cut along x or y that leaves
# the larger part the least load (scd::best_split, clock_split.tcl). A net
# of fewer than four loads is cut only where that takes at least 15% off
# its load, since on a trunk net whose loads lie in a row a twin only drives
# the same long wire. A smaller clock buffer is sized up one step. A twin
# beside its driver keeps the net above it short, and one placed amid its
# loads lengthened that net. On lane-g4 the median cut of the longer side,
# for four loads or more, left a free-running leaf of three registers in two
# directions from its driver at 88 fF on the final extraction.
source [file join [file dirname [info script]] clock_split.tcl]
set scd::clock_keep {}

# Every pin of the clock trees, from the clock sources through buffers,
# gates and muxes to the clock pins: a dict of name to pin.
proc scd::clock_tree_pins {} {
  set tree [dict create]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set port [get_ports -quiet $name]
      set pin [expr {$port ne "" ? [sta::get_port_pin $port] : [get_pins $name]}]
      dict set tree $name $pin
      lappend queue $pin
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set next [[$edges next] to_pin]
        set name [get_full_name $next]
        if {![dict exists $tree $name] && [sta::is_clock $next]} {
          dict set tree $name $next
          lappend queue $next
        }
      }
      $edges finish
    }
  }
  return $tree
}

# The tree pins over the limit, worst first: a list of {name slew pin}.
proc scd::clock_slew_misses {limit} {
  set misses {}
  dict for {name pin} [scd::clock_tree_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend misses [list $name $slew $pin]
    }
  }
  return [lsort -real -decreasing -index 1 $misses]
}

proc scd::clock_pin_point {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set scd::clock_twins 0
proc scd::clock_twin {cell tag} {
  set driver [get_pins -of_objects $cell -filter "direction == output"]
  set output [get_nets -of_objects $driver]
  set split [scd::best_split $output $driver]
  if {![llength $split]} {
    return 0
  }
  lassign $split larger kept far whole
  if {[llength $kept] + [llength $far] < 4 && $larger > 0.85 * $whole} {
    return 0
  }

  set block [ord::get_db_block]
  set original [sta::sta_to_db_inst $cell]
  set name [$original getName]_twin${tag}_[incr scd::clock_twins]
  set twin [odb::dbInst_create $block [$original getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$twin findITerm A] connect [[$original findITerm A] getNet]
  [$twin findITerm X] connect $net
  foreach pin $far {
    set load [sta::sta_to_db_pin $pin]
    $load disconnect
    $load connect $net
  }
  $twin setLocation {*}[$original getLocation]
  $twin setPlacementStatus PLACED
  return 1
}

# One round over the nets with a tree pin over the limit, from the top
# down: a net whose driver sees more than the limit at its input waits for
# the net above it. Returns {twins sized waiting unmended}. Unmended counts
# nets driven by a gate, an inverter, the port, more than one driver, a
# buffer kept in scd::clock_keep, or a clkbuf_16 whose loads the split rule
# leaves whole.
proc scd::mend_clock_slew {limit tag} {
  set largest sky130_fd_sc_hd__clkbuf_16
  set larger {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  # The nets are listed first, since a twin moves loads to a net of its own.
  set nets [dict create]
  foreach miss [scd::clock_slew_misses $limit] {
    set pin [lindex $miss 2]
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    dict set nets [get_full_name $net] $net
  }
  set twins 0
  set sized 0
  set waiting 0
  set unmended 0
  dict for {name net} $nets {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      incr unmended
      continue
    }
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    if {($master eq $largest || [dict exists $larger $master])
        && [get_property [get_pins -of_objects $cell -filter "lib_pin_name == A"] slew_max] > $limit} {
      incr waiting
      continue
    }
    if {$master eq $largest && [get_full_name $cell] in $scd::clock_keep} {
      incr unmended
    } elseif {$master eq $largest} {
      if {[scd::clock_twin $cell $tag]} {
        incr twins
      } else {
        incr unmended
      }
    } elseif {[dict exists $larger $master]} {
      replace_cell $cell [dict get $larger $master]
      incr sized
    } else {
      puts "clock slew: $name not mended, driven by $master"
      incr unmended
    }
  }
  return [list $twins $sized $waiting $unmended]
}

# Rounds of mending until no net is over or nothing changes. After each
# round the new cells are legalized and the command in reroute routes the
# design again and estimates its parasitics.
proc scd::mend_clock_slew_rounds {limit tag rounds reroute} {
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [scd::mend_clock_slew $limit $tag$round] twins sized waiting unmended
    puts "clock slew: round $round, $twins twins, $sized sized up, $waiting nets waiting, $unmended not mended"
    if {!$twins && !$sized} break
    detailed_placement
    {*}$reroute
  }
  set misses [scd::clock_slew_misses $limit]
  puts [format "clock slew: %d tree pins over %.3f ns%s" [llength $misses] $limit \
    [expr {[llength $misses] ? [format ", worst %.3f ns at %s" [lindex $misses 0 1] [lindex $misses 0 0]] : ""}]]
  return [llength $misses]
}
