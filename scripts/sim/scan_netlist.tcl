read_db $::env(SIM_DATABASE)
set block [ord::get_db_block]

# CHAIN ELEMENTS
proc is_scan_flop {master} {
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

proc is_lockup_latch {master} {
  string match sky130_fd_sc_hd__dlxtn_* [$master getName]
}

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

# The chain elements that net feeds through repeaters, each as
# {kind object inverted}: a flop by its SCD pin, a lockup latch by its D pin,
# or a scan_out port.
proc chain_sinks {net inverted {depth 0}} {
  if {$net eq "NULL" || $depth > 50} {
    return {}
  }
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
      lappend sinks [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [is_scan_flop $master]} {
      lappend sinks [list flop $inst $inverted]
    } elseif {$pin eq "D" && [is_lockup_latch $master]} {
      lappend sinks [list latch $inst $inverted]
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

proc clock_net {inst} {
  foreach pin {CLK GATE_N} {
    set net [output_net $inst $pin]
    if {$net ne "NULL"} {
      return [$net getName]
    }
  }
  return ""
}

# The clock branch of a flop or latch: the core's clk tree is split into
# region trees, one for each quarter (nets named clk_core_<side>_<half>) and
# one for each gap between stacked SRAMs (clk_core_gap_<letter>), so the branch is the
# region whose tree its clock pin hangs on, found by walking back through
# the tree's buffers and inverters. Elsewhere it is the net at the root.
proc clock_branch {inst} {
  set net NULL
  foreach pin {CLK GATE_N} {
    set net [output_net $inst $pin]
    if {$net ne "NULL"} break
  }
  for {set depth 0} {$net ne "NULL" && $depth < 60} {incr depth} {
    if {[regexp {clk_core_((west|east)_(south|north)|gap_[a-z])} [$net getName] region]} {
      return $region
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [repeater_polarity [$driver getMaster]] < 0} {
      return [$net getName]
    }
    set net [output_net $driver A]
  }
  return ""
}

proc is_region {branch} {
  regexp {^clk_core_((west|east)_(south|north)|gap_[a-z])$} $branch
}

# A case that changes the chains themselves is applied before the trace.
if {[info exists ::env(SIM_TRACE_CASE)] && $::env(SIM_TRACE_CASE) ne ""} {
  source $::env(SIM_TRACE_CASE)
}

# TRACE
# Walks chain from scan_in[chain] to scan_out[chain]. A negative-edge flop
# stops the trace, because the bench counts one rising edge a stage.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    error "no port scan_in\[$chain\]"
  }
  set net [$port getNet]
  set inverted 0
  set flops {}
  set latches 0
  set latched 0
  set launch_clock ""
  set seen [dict create]
  while {1} {
    set sinks [chain_sinks $net $inverted]
    set where [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at scan_in\[$chain\]"}]
    if {[llength $sinks] == 0} {
      error "chain $chain is open $where"
    }
    if {[llength $sinks] > 1} {
      error "chain $chain forks $where"
    }
    lassign [lindex $sinks 0] kind object inverted
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        error "chain $chain ends at [$object getName]"
      }
      break
    }
    if {[dict exists $seen [$object getName]]} {
      error "chain $chain loops at [$object getName]"
    }
    dict set seen [$object getName] 1
    if {$kind eq "latch"} {
      set branch [clock_branch $object]
      if {$branch ne $launch_clock} {
        error "chain $chain: lockup latch [$object getName] is clocked by $branch, not by $launch_clock of the flop before it"
      }
      set latched 1
      incr latches
      set net [output_net $object Q]
      continue
    }
    set master [$object getMaster]
    if {[$master findMTerm CLK] eq "NULL"} {
      error "chain $chain: [$object getName] ([$master getName]) has no rising-edge clock"
    }
    # A chain that leaves one of the core's region trees needs a lockup
    # latch on the way, since the trees are balanced only to within the
    # skew. The lane's gated branches all start at one cluster of gates.
    set branch [clock_branch $object]
    if {[llength $flops] && $branch ne $launch_clock && !$latched
          && ([is_region $branch] || [is_region $launch_clock])} {
      error "chain $chain passes from $launch_clock at [[lindex $flops end] getName] to $branch at [$object getName] without a lockup latch"
    }
    set latched 0
    lappend flops $object
    set launch_clock $branch
    set net [output_net $object Q]
    if {$net eq "NULL"} {
      set net [output_net $object Q_N]
      set inverted [expr {!$inverted}]
    }
  }
  return [list $flops $latches $inverted]
}

set chain_count $::env(SIM_CHAINS_TRACED)
set channel [open $::env(SIM_CHAINS) w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain] flops latches inverted
  set chain_flops($chain) $flops
  puts $channel "$chain [llength $flops] $latches $inverted"
  puts "scan: chain $chain has [llength $flops] flops, $latches lockup latches, inverted $inverted"
}
close $channel

# The lane's flow keeps its own record of the chains, which must agree.
if {[info exists ::env(SIM_CHAIN_RECORD)] && $::env(SIM_CHAIN_RECORD) ne ""} {
  set channel [open $::env(SIM_CHAIN_RECORD)]
  set recorded 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain ([0-9]+) ([0-9]+) } $line -> chain count]} {
      incr recorded
      if {![info exists chain_flops($chain)] || $count != [llength $chain_flops($chain)]} {
        error "chain $chain has $count flops in $::env(SIM_CHAIN_RECORD), not as traced"
      }
    }
  }
  close $channel
  if {$recorded != $chain_count} {
    error "$::env(SIM_CHAIN_RECORD) lists $recorded chains, not $chain_count"
  }
}

# BAD INPUT
# A case file changes the database after the trace, so that the chain file
# still holds the intact lengths and only the simulation can see the fault.
if {[info exists ::env(SIM_CASE)] && $::env(SIM_CASE) ne ""} {
  source $::env(SIM_CASE)
}

# NETLIST
write_verilog $::env(SIM_NETLIST)

# Hardened blocks become empty modules with their ports, so that their own
# chains stay out of this level's simulation.
if {[info exists ::env(SIM_STUBS)] && $::env(SIM_STUBS) ne ""} {
  set channel [open $::env(SIM_STUB_FILE) w]
  foreach name $::env(SIM_STUBS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "no master $name to stub"
    }
    set ports [dict create]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      set direction [string tolower [$mterm getIoType]]
      if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base bit]} {
        set top [expr {[dict exists $ports $base] ? max($bit, [lindex [dict get $ports $base] 1]) : $bit}]
        dict set ports $base [list $direction $top]
      } else {
        dict set ports $pin [list $direction -1]
      }
    }
    puts $channel "module $name ([join [dict keys $ports] {, }]);"
    dict for {port entry} $ports {
      lassign $entry direction top
      set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
      puts $channel "  $direction $range$port;"
    }
    puts $channel "endmodule"
  }
  close $channel
}
