# INPUTS
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set lane_database [setting SCAN_LANE_DATABASE $build/scd_lane/6_final.odb]
set lane_record [setting SCAN_LANE_RECORD $build/scd_lane/scan_chains.txt]
set core_database [setting SCAN_CORE_DATABASE $build/scd_core/6_final.odb]
set order_file [setting SCAN_ORDER $build/doc/scan_order.txt]
set document [setting SCAN_DOCUMENT doc/test.rst]
if {![info exists ::env(SCAN_RUNS)] || $::env(SCAN_RUNS) eq ""} {
  error "scan table: SCAN_RUNS must name the runs that built the databases (for example \"lane-g6 and core-g36\")"
}
set runs $::env(SCAN_RUNS)

# CHAIN ELEMENTS
# 0 for a buffer, 1 for an inverter, -1 for anything else.
proc repeater_polarity {master} {
  set name [$master getName]
  if {[regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} $name]} {
    return 0
  }
  if {[regexp {__(inv|clkinv)[a-z]*_[0-9]+$} $name]} {
    return 1
  }
  return -1
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc plain {name} {
  string map {\\ {}} $name
}

# What a chain net feeds through repeaters, each as {kind object pin inverted}.
proc chain_sinks {net inverted {depth 0}} {
  if {$net eq "NULL" || $depth > 50} {
    return {}
  }
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
      lappend sinks [list port $bterm [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [$iterm getMTerm]
    set pin [$pin getName]
    if {$pin eq "SCD" && [$master findMTerm SCE] ne "NULL"} {
      lappend sinks [list flop $inst $pin $inverted]
    } elseif {$pin eq "D" && [string match sky130_fd_sc_hd__dlxtn_* [$master getName]]} {
      lappend sinks [list latch $inst $pin $inverted]
    } elseif {[string match {scan_in\[*} $pin]} {
      lappend sinks [list block $inst $pin $inverted]
    } else {
      set polarity [repeater_polarity $master]
      if {$polarity < 0} continue
      foreach out {X Y} {
        set next [output_net $inst $out]
        if {$next ne "NULL"} {
          lappend sinks {*}[chain_sinks $next [expr {$inverted ^ $polarity}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $sinks
}

# Walks scan_in[chain] to scan_out[chain]. Each element is
# {kind name instance}, where a block is {block name bit}.
proc trace_chain {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan table: no port scan_in\[$chain\] in [$block getName]"
  }
  set net [$port getNet]
  set inverted 0
  set elements {}
  set seen [dict create]
  while {1} {
    set sinks [chain_sinks $net $inverted]
    if {[llength $sinks] != 1} {
      error "scan table: chain $chain of [$block getName] has [llength $sinks] next elements after [llength $elements]"
    }
    lassign [lindex $sinks 0] kind object pin inverted
    if {$kind eq "port"} {
      if {$pin ne "scan_out\[$chain\]"} {
        error "scan table: chain $chain of [$block getName] ends at $pin"
      }
      break
    }
    set name [plain [$object getName]]
    if {[dict exists $seen $name/$pin]} {
      error "scan table: chain $chain of [$block getName] loops at $name"
    }
    dict set seen $name/$pin 1
    if {$kind eq "block"} {
      regexp {\[([0-9]+)\]} $pin -> bit
      lappend elements [list block $name $bit]
      set net [output_net $object "scan_out\[$bit\]"]
      continue
    }
    lappend elements [list $kind $name $object]
    set net [output_net $object Q]
    if {$net eq "NULL"} {
      set net [output_net $object Q_N]
      set inverted [expr {!$inverted}]
    }
  }
  return [list $elements $inverted]
}

# CLOCKS
# The edge comes from the cell, the clock from a walk back through the tree
# to a port, naming the core's region tree on the way.
proc clock_of {inst} {
  set master [$inst getMaster]
  set edge [expr {[$master findMTerm CLK_N] ne "NULL" ? "falling" : "rising"}]
  set net NULL
  foreach pin {CLK CLK_N GATE_N} {
    set net [output_net $inst $pin]
    if {$net ne "NULL"} break
  }
  set region ""
  set muxed 0
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    if {$region eq "" && [regexp {clk_core_((west|east)_(south|north)|gap_[a-z])} [$net getName] -> region]} {
      set region [string map {_ { }} $region]
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set clock "``[[lindex $ports 0] getName]``"
      if {$muxed} {
        append clock " (``clk`` in test mode)"
      }
      if {$region ne ""} {
        append clock ", $region tree"
      }
      return "$edge $clock"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set driver_name [[$driver getMaster] getName]
    if {[repeater_polarity [$driver getMaster]] >= 0} {
      set next A
    } elseif {[regexp {__s?dlclkp_} $driver_name]} {
      set next CLK
    } elseif {[regexp {__mux2i?_} $driver_name]} {
      # The only clock mux is the test clock mux, with the functional clock on A0.
      set next A0
      set muxed 1
    } else {
      break
    }
    set net [output_net $driver $next]
  }
  error "scan table: no clock port found behind [plain [$inst getName]]"
}

# LANE
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $lane_database
set lane_block [[$lane_db getChip] getBlock]
for {set chain 0} {$chain < 4} {incr chain} {
  lassign [trace_chain $lane_block $chain] elements inverted
  set flops [lsearch -all -inline -index 0 $elements flop]
  set latches [llength [lsearch -all -index 0 $elements latch]]
  if {[llength $elements] != [llength $flops] + $latches} {
    error "scan table: lane chain $chain passes through a block"
  }
  set lane_chain($chain) [list [lmap flop $flops { lindex $flop 1 }] $latches $inverted \
    [clock_of [lindex $flops 0 2]] [clock_of [lindex $flops end 2]]]
}

# The lane's placement writes the stitch order, which every later stage
# must keep.
set channel [open $lane_record]
set recorded [dict create]
set chain -1
foreach line [split [read $channel] \n] {
  if {[regexp {^chain ([0-9]+) ([0-9]+) } $line -> chain count]} {
    dict set recorded $chain {}
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    if {$chain < 0} {
      error "scan table: $lane_record lists a flop before its first chain"
    }
    dict lappend recorded $chain $name
  } elseif {[string trim $line] ne ""} {
    error "scan table: unread line in $lane_record: $line"
  }
}
close $channel
for {set chain 0} {$chain < 4} {incr chain} {
  if {![dict exists $recorded $chain]} {
    error "scan table: chain $chain missing from $lane_record"
  }
  if {[dict get $recorded $chain] ne [lindex $lane_chain($chain) 0]} {
    error "scan table: lane chain $chain in $lane_database differs from its order in $lane_record"
  }
}
if {[dict size $recorded] != 4} {
  error "scan table: $lane_record lists [dict size $recorded] chains, not 4"
}

# CORE
set core_db [odb::dbDatabase_create]
odb::read_db $core_db $core_database
set core_block [[$core_db getChip] getBlock]
set rows {}
set orders {}
for {set chain 0} {$chain < 20} {incr chain} {
  lassign [trace_chain $core_block $chain] elements inverted
  if {$chain < 4} {
    set flops [lsearch -all -inline -index 0 $elements flop]
    set latches [llength [lsearch -all -index 0 $elements latch]]
    if {[llength $elements] != [llength $flops] + $latches} {
      error "scan table: core chain $chain passes through a block"
    }
    set first_clock [clock_of [lindex $flops 0 2]]
    set last_clock [clock_of [lindex $flops end 2]]
    set flops [lmap flop $flops { lindex $flop 1 }]
    set order [lmap element $elements {
      expr {[lindex $element 0] eq "latch" ? "[lindex $element 1] (lockup latch)" : [lindex $element 1]}
    }]
  } else {
    set lane [expr {($chain - 4) / 4}]
    set bit [expr {($chain - 4) % 4}]
    if {[llength $elements] != 1 || [lindex $elements 0] ne [list block u_lane$lane $bit]} {
      error "scan table: core chain $chain does not run through u_lane$lane/scan_in\[$bit\] alone"
    }
    lassign $lane_chain($bit) lane_flops latches lane_inverted first_clock last_clock
    set inverted [expr {$inverted ^ $lane_inverted}]
    set flops [lmap name $lane_flops { string cat u_lane$lane/ $name }]
    set order $flops
  }
  lappend orders [list $chain [llength $flops] $order]
  lappend rows [list $chain [llength $flops] $latches $inverted \
    [lindex $flops 0] $first_clock [lindex $flops end] $last_clock]
  puts "scan table: chain $chain [llength $flops] flops, $latches lockup latches, inverted $inverted"
}

# FULL ORDER
file mkdir [file dirname $order_file]
set channel [open $order_file w]
foreach entry $orders {
  lassign $entry chain count order
  puts $channel "chain $chain $count scan_in\[$chain\] scan_out\[$chain\]"
  foreach name $order {
    puts $channel "  $name"
  }
}
close $channel

# TABLE
set table {}
lappend table ".. The table below is generated by scripts/doc/scan_table.tcl from the final databases of"
lappend table "   $runs. Rerun it rather than editing the table."
lappend table ""
lappend table ".. list-table::"
lappend table "   :header-rows: 1"
lappend table ""
lappend table "   * - chain"
lappend table "     - ports"
lappend table "     - flops"
lappend table "     - lockup latches"
lappend table "     - first flop"
lappend table "     - last flop"
foreach row $rows {
  lassign $row chain count latches inverted first first_clock last last_clock
  set polarity [expr {$inverted ? ", inverted at ``scan_out``" : ""}]
  set label [expr {$chain < 4 ? "$chain (core)" : "$chain (lane [expr {($chain - 4) / 4}], chain [expr {($chain - 4) % 4}])"}]
  lappend table "   * - $label"
  lappend table "     - ``scan_in\[$chain\]``, ``scan_out\[$chain\]``"
  lappend table "     - $count"
  lappend table "     - $latches$polarity"
  lappend table "     - ``$first``, $first_clock"
  lappend table "     - ``$last``, $last_clock"
}

# The table replaces everything between its two marker comments.
set begin ".. BEGIN SCAN CHAIN TABLE"
set end ".. END SCAN CHAIN TABLE"
set channel [open $document]
set text [read $channel]
close $channel
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0 || $last < $first} {
  error "scan table: $document has no \"$begin\" ... \"$end\" section"
}
set text [string cat [string range $text 0 [expr {$first + [string length $begin]}]] \
  "\n[join $table \n]\n\n" [string range $text $last end]]
set channel [open $document w]
puts -nonewline $channel $text
close $channel
puts "scan table: 20 chains written to $document, their order to $order_file"
