namespace eval scd {}

# A diode round on a routed block. Every placed cell is locked, so that only
# the diodes are legalized and no other cell's nets lose their wires, and the
# nets that gain a diode are routed on infinite capacity with congestion
# allowed, as in the ECO. By default the repair's incremental route opens
# every net that crosses a full gcell (the ECO route record); after 321
# diodes on lane-g7's clean route the next detailed route began again at
# 25,725 violations.
proc scd::routed_antenna_round {repair} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  grt::set_infinite_cap 1
  {*}$repair -allow_congestion
  grt::set_infinite_cap 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
