namespace eval scd {}

# DIODES ON ROUTED WIRES
# A diode goes beside each gate pin that the check finds over the ratio and
# is legalized with every other cell locked. Only the nets that gain a diode
# lose their wires, and the router draws them again along their global
# route guides. On the routed lane repair_antennas made the router begin
# again at 20,636 to 25,725 violations (lane-g7, lane-g8a, lane-g8b); this
# round began at 1,951 for the same 67 nets of lane-g8b (the diode round
# record).
proc scd::diode_round {report prefix} {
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
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  set count 0
  foreach name [dict keys $pins] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "diode round: the antenna report names $name, which is not a connected pin of the block"
    }
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set diode [odb::dbInst_create $block $master ${prefix}_$count]
    $diode setOrient [$inst getOrient]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  if {$count > 0} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "diode round: $count diodes on [llength [dict keys $pins]] pins"
  return $count
}
