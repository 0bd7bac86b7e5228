# Scan replacement, stitching by location and chain tracing, for any level.
# Chains run from scan_in[k] to scan_out[k]; every flop with a scan twin in
# the library joins one.

namespace eval scd {}

# sky130_fd_sc_hd__dfrtp_2 -> sky130_fd_sc_hd__sdfrtp_2, and edfxtp -> sedfxtp.
proc scd::scan_twin {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> prefix base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${prefix}s$base]
  if {$twin eq "NULL"} {
    error "scan: $master_name has no scan twin"
  }
  return $twin
}

proc scd::is_scan_flop {master} {
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"
    && [$master findMTerm CLK] ne "NULL"}]
}

# Extra area in um2 that scan replacement will add.
proc scd::scan_area_increase {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set increase 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scd::scan_twin [$master getName]]
    if {$twin eq ""} continue
    set increase [expr {$increase + (double([$twin getWidth]) - [$master getWidth])
      * [$master getHeight] / $dbu / $dbu}]
  }
  return $increase
}

# Swaps every flop for its scan twin under the same name, with SCE on the net
# of the port scan_enable and SCD left open for stitching.
proc scd::scan_replace {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [[scd::find_port $scan_enable] getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    [scd::find_port $scan_enable] connect $enable_net
  }

  set count 0
  foreach inst [$block getInsts] {
    set twin [scd::scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue

    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr count
  }
  return $count
}

proc scd::find_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

proc scd::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchronizer's first stage: its D comes straight from a port or a tie cell.
proc scd::is_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Negative-edge flops go first in a chain, so that no bit passes two flops
# in one shift cycle.
proc scd::is_falling_edge {inst} {
  return [regexp {df[a-z]*n_[0-9]+$} [[$inst getMaster] getName]]
}

# The flop's output for the chain: Q where it has one, else Q_N.
proc scd::chain_output {inst} {
  set block [ord::get_db_block]
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
      $iterm connect $net
    }
    return $net
  }
  error "scan: [$inst getName] has no output"
}

# Puts a chain's end on the port's net. A port that buffer_ports has already
# buffered keeps its buffer, whose input moves to the chain.
proc scd::connect_scan_out {port_name net} {
  set bterm [scd::find_port $port_name]
  set old [$bterm getNet]
  set sink $bterm
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match *buf* [[[$iterm getInst] getMaster] getName]]} {
        set sink [[$iterm getInst] findITerm A]
        set old [$sink getNet]
      }
    }
  }
  $sink disconnect
  $sink connect $net
  scd::remove_dangling $old
}

proc scd::remove_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {$loads} return
  foreach iterm $drivers {
    set inst [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
  }
  odb::dbNet_destroy $net
}

# Stitches the placed scan flops into chain_count chains of equal length
# (within one flop), each a horizontal band of the core walked in a
# serpentine of band_rows rows at a time. Writes the chains, first flop first,
# to chain_file.
proc scd::scan_stitch {chain_count scan_in scan_out chain_file {band_rows 4}} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set flops {}
  foreach inst [$block getInsts] {
    if {[scd::is_scan_flop [$inst getMaster]]} {
      lassign [scd::center $inst] x y
      lappend flops [list $inst $x $y]
    }
  }
  set total [llength $flops]
  if {$total < $chain_count} {
    error "scan: $total flops for $chain_count chains"
  }

  # Bands by y, bottom chain first.
  set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set band [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    # Serpentine over strips of band_rows rows, west to east then back.
    set strip_height [expr {$row_height * $band_rows}]
    set keyed {}
    foreach flop $band {
      lassign $flop inst x y
      set strip [expr {$y / $strip_height}]
      set along [expr {$strip % 2 ? -$x : $x}]
      lappend keyed [list $inst $strip $along [scd::is_falling_edge $inst]]
    }
    set ordered [lsort -integer -index 2 $keyed]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -decreasing -index 3 $ordered]
    set order [lmap item $ordered { lindex $item 0 }]

    # The last flop drives scan_out and must not be a synchronizer's first stage.
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
      if {![scd::is_first_stage [lindex $order $index]]} break
    }
    if {$index != [llength $order] - 1} {
      set last [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $last
    }
    lappend chains $order
  }

  set channel [open $chain_file w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set previous [[scd::find_port "$scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$scan_in\[$chain\]"]
      [scd::find_port "$scan_in\[$chain\]"] connect $previous
    }
    foreach inst $order {
      set scd_pin [$inst findITerm SCD]
      $scd_pin disconnect
      $scd_pin connect $previous
      set previous [scd::chain_output $inst]
    }
    scd::connect_scan_out "$scan_out\[$chain\]" $previous
    puts $channel "chain $chain [llength $order] $scan_in\[$chain\] $scan_out\[$chain\]"
    foreach inst $order {
      puts $channel "  [string map {\\ {}} [$inst getName]]"
    }
  }
  close $channel
  return [lmap order $chains { llength $order }]
}

# Walks each chain from its scan_in port through buffers and flops to its
# scan_out port. Returns the flop count of each chain, or -1 for a broken one.
proc scd::scan_trace {chain_count scan_in scan_out} {
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[scd::find_port "$scan_in\[$chain\]"] getNet]
    set end [scd::find_port "$scan_out\[$chain\]"]
    set length 0
    set steps 0
    while {1} {
      if {$net eq "NULL" || [incr steps] > 100000} {
        set length -1
        break
      }
      if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] [$end getName]] >= 0} {
        break
      }
      set next NULL
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SCD"} {
          incr length
          set next [scd::chain_output $inst]
          break
        }
      }
      if {$next eq "NULL"} {
        # Only the chain's own repeaters lie between a flop and the next SCD.
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isInputSignal] && [string match *buf* [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal]} {
                set candidate [$out getNet]
                if {[scd::leads_to_chain $candidate $end]} { set next $candidate }
              }
            }
          }
        }
      }
      set net $next
    }
    lappend lengths $length
  }
  return $lengths
}

# Whether a net feeds an SCD pin or the end port, through buffers.
proc scd::leads_to_chain {net end {depth 0}} {
  if {$net eq "NULL" || $depth > 20} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq [$end getName]} { return 1 }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return 1 }
    if {[$iterm isInputSignal] && [string match *buf* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [scd::leads_to_chain [$out getNet] $end [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}
